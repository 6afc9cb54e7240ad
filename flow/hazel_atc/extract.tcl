# ============================================================================
# extract.tcl : hazel_atc parasitics of the routed database
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_SPEF_OUT)
