# SLVT share of the standard cells of a database: openroad -no_init -exit -db DATABASE scripts/vt_share.tcl
# Taps, fillers and decaps are left out, since they carry no logic.

if {[ord::get_db_block] eq "NULL"} { error "vt_share: no database is open" }
set limit 32.0
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { error "vt_share: no flavour in [$master getName]" }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} { error "vt_share: the database holds no standard cells" }
dict for {flavour count} $counts {
    puts [format "vt_share: %-2s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} { error [format "vt_share: SLVT is %.1f%% of %d cells, above %.0f%%" $share $total $limit] }
puts [format "vt_share: SLVT %.1f%% of %d cells, within %.0f%%" $share $total $limit]
