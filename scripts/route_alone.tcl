# Detailed route alone

# Route a saved global route with nothing of the flow around it: no views,
# constraints or procedures, so that only the router's own choices remain
set folder $::env(FLOW_BUILD)
read_db $folder/5_1_grt.odb
detailed_route
write_def $folder/6_final.def
