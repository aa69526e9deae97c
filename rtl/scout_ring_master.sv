// Register ring master: the host port on ring_clk and the frame port on
// core_clk, joined by a four-phase request and acknowledge handshake. The
// command and the response are held stable while the handshake signal that
// qualifies them is high, and each side also passes its reset state across.
module scout_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ring_cmd_valid,
  output logic        ring_cmd_ready,
  input  logic        ring_cmd_write,
  input  logic [7:0]  ring_cmd_addr,
  input  logic [31:0] ring_cmd_wdata,
  output logic        ring_rsp_valid,
  output logic        ring_rsp_error,
  output logic [31:0] ring_rsp_rdata,
  output logic        frame_out_valid,
  output logic        frame_out_write,
  output logic [2:0]  frame_out_node,
  output logic [4:0]  frame_out_reg,
  output logic [31:0] frame_out_data,
  output logic        frame_out_done,
  output logic        frame_out_error,
  input  logic        frame_in_valid,
  input  logic        frame_in_write,
  input  logic [2:0]  frame_in_node,
  input  logic [4:0]  frame_in_reg,
  input  logic [31:0] frame_in_data,
  input  logic        frame_in_done,
  input  logic        frame_in_error
);

  logic        ring_active;
  logic        request;
  logic        command_write;
  logic [2:0]  command_node;
  logic [4:0]  command_reg;
  logic [31:0] command_data;
  logic        core_active;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;

  scout_ring_host u_host (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_cmd_valid(ring_cmd_valid),
    .ring_cmd_ready(ring_cmd_ready),
    .ring_cmd_write(ring_cmd_write),
    .ring_cmd_addr (ring_cmd_addr),
    .ring_cmd_wdata(ring_cmd_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_error(ring_rsp_error),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_active   (ring_active),
    .request       (request),
    .command_write (command_write),
    .command_node  (command_node),
    .command_reg   (command_reg),
    .command_data  (command_data),
    .core_active   (core_active),
    .acknowledge   (acknowledge),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

  scout_ring_core u_core (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .ring_active    (ring_active),
    .command_write  (command_write),
    .command_node   (command_node),
    .command_reg    (command_reg),
    .command_data   (command_data),
    .core_active    (core_active),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .frame_out_valid(frame_out_valid),
    .frame_out_write(frame_out_write),
    .frame_out_node (frame_out_node),
    .frame_out_reg  (frame_out_reg),
    .frame_out_data (frame_out_data),
    .frame_out_done (frame_out_done),
    .frame_out_error(frame_out_error),
    .frame_in_valid (frame_in_valid),
    .frame_in_write (frame_in_write),
    .frame_in_node  (frame_in_node),
    .frame_in_reg   (frame_in_reg),
    .frame_in_data  (frame_in_data),
    .frame_in_done  (frame_in_done),
    .frame_in_error (frame_in_error)
  );

endmodule
