# Routed picture of one area of the ECO database, for the run record
# AREA is "x1 y1 x2 y2" in um, OUT the PNG file.

read_db $::env(ECO_BUILD)/final.odb
save_image -area $::env(AREA) -resolution 0.02 $::env(OUT)
