# Post-route ECO, extraction session
# The routed database is extracted at each corner and only the SPEF is kept.
# Extraction rewrites the database's wires and drops the router's patches, so
# a database written after it was routed afresh by the detailed router (every
# net as new, 526,015 violations in its first pass); the repair session
# reads the untouched routed database with these SPEF files instead.
set ::clock_tree_built 1
# The second round of the ECO reads the first round's database.
set stage_input 5_route.odb
if {[info exists ::env(FLOW_ECO_INPUT)]} {
  set stage_input $::env(FLOW_ECO_INPUT)
}
source flow/scripts/load.tcl
source flow/scripts/extract.tcl
extract_and_read $out/5_eco_before.spef
