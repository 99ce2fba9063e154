source flow/lib/checks.tcl

# INPUTS
# ODB=build/ingress_pipe/3_1_gplace.odb LEGAL_ODB=build/ci/3_1_gplace_legal.odb openroad -no_init -exit scripts/legalize_copy.tcl
# The flow legalizes cells and connects the supply pins of the cells added since the
# floorplan only in its detailed placement. CI stops at global placement, so it legalizes
# and connects a copy here, checks both as that stage does, and judges keep-outs on the copy.
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  error "no readable database in ODB"
}
if {![info exists ::env(LEGAL_ODB)]} {
  error "no output database in LEGAL_ODB"
}
set reports [file dirname $::env(LEGAL_ODB)]
file mkdir $reports
read_db $::env(ODB)

# LEGALIZATION
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
check_supplies

write_db $::env(LEGAL_ODB)
