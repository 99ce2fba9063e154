set ::reports /tmp
source flow/lib/checks.tcl
read_db build/ingress_cluster/2_floorplan.odb

# GRID
set halo $::env(PDN_HALO)
pdngen -ripup
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name partitions -macro -cells {ingress_pipe} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partitions -layers {M5 M6}
pdngen

# CHECK
check_rail_vias 16.2
