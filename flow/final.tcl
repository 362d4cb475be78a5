# Filler cells, final database, DEF and layout picture

read_db $::env(BUILD_DIR)/9_eco_hold.odb

# Plain fillers only. The decap cells carry M1 shapes, which could break
# spacing to the routed M1 wires beside them. filler_placement stops with
# DPL-0002 on any gap that it cannot fill.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

global_connect

write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def

save_image -resolution 0.1 $::env(REPORT_DIR)/final.png
