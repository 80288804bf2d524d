read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(VIEW_CORNER)

# The platform's extraction rules are nominal only, and the kit's open-source
# min and max sets are out of order (its min set gives this layout more
# capacitance than its nominal set). Each corner therefore scales the nominal
# capacitance, by 12% up at slow and down at fast, as the sign-off's corners do.
set rules $::env(RCX_RULES)
set scale [dict get {slow 1.12 fast 0.88} $corner]
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(VIEWS_DIR)/ordesa_mce_$corner.spef

# rules note beside the SPEF
set checksum [lindex [exec sha256sum $rules] 0]
set note [open $::env(VIEWS_DIR)/ordesa_mce_${corner}_spef_rules.txt w]
puts $note "spef\tordesa_mce_$corner.spef"
puts $note "database\t6_final.odb"
puts $note "extractor\tOpenRCX extract_parasitics, [ord::openroad_version]"
puts $note "rules\t[string map [list $::env(FLOW_HOME)/ {$FLOW_HOME/}] $rules]"
puts $note "rules_sha256\t$checksum"
puts $note "resistance_factor\t1.0"
puts $note "coupling_capacitance_factor\t$scale"
puts $note "ground_capacitance_factor\t$scale"
puts $note "basis\tnominal rules of the platform, capacitance scaled for the $corner corner"
close $note
