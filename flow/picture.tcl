# picture of the placed block, drawn by KLayout from a DEF
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(FLOW_BUILD)/placed.def
set ::env(PICTURE_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(PICTURE_DEF) $::env(FLOW_BUILD)/placed.def
set ::env(PICTURE_PNG) $::env(FLOW_BUILD)/placed.png
exec klayout -zz -r [file dirname [info script]]/picture.py
