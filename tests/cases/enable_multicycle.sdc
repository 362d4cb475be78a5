# A multicycle path into the enable of region gate R4
set_multicycle_path -setup 2 -to [get_pins {gate_r4/icg/ENA}]
