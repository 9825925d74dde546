# ============================================================================
# extraction.tcl : sign-off's extraction of a routed top DEF
# ============================================================================
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(TOP_EXTRACT_DEF)

# ============================================================================
# Via resistance
# ============================================================================
# The technology LEF gives the cuts no resistance, and sign-off takes the
# kit's figures whatever the flow's set_layer_rc said, so they are set on
# the cut layers here. Ohms a cut.
set cut_ohms {
  V1 17.2  V2 17.2  V3 17.2
  V4 11.8  V5 11.8
  V6 8.2   V7 8.2
  V8 6.3   V9 6.3
}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# ============================================================================
# Extraction
# ============================================================================
# ASAP7 has one set of rules, so the same file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_EXTRACT_SPEF)
