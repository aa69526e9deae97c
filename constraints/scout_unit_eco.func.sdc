# ECO revision of scout_unit: the same constraints
source constraints/scout_unit.func.sdc
