read_db $::env(EXTRACT_ODB)

# cut resistances as sign-off sets them
# They equal the tech LEF's values today, and sign-off sets them anyway.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one nominal extraction, scaled by corner
# The kit's rules are nominal. Sign-off scales their capacitance by 1.12 at
# the slow corner and by 0.88 at the fast one, and keeps the resistance.
# adjust_rc scales the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(EXTRACT_SPEF)_$corner.spef
}
