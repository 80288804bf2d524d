# parasitics of a routed database for the ECO stage, in a session of its own
# The extractor re-encodes the wires of every net that it measures and does
# not keep their shapes, so it runs here on a copy that nothing routes or
# writes afterwards. The cut layers take the resistance that the sign-off
# gives them, and each corner scales the nominal capacitance as the
# sign-off's corners do (1.12 at slow, 0.88 at fast).
read_db $::env(ECO_EXTRACT_DB)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $::env(ECO_EXTRACT_SPEF)_$corner.spef
}
