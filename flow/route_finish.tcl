# The router leaves some dozens of markers, most of them power vias where the
# SRAM grid meets the core grid. Those vias go, and a second pass of the
# router, which keeps the sound wires, mends what it can of the rest.
repair_pdn_vias -all
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
