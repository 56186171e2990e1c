# Extraction alone annotates nothing, so each corner's SPEF is written and read back.
# Resistance and capacitance move 11% from nominal at the slow and fast corners, as in the
# sign-off extraction.
proc read_extracted_parasitics {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set factor 1.0
  foreach {corner scale} {slow 1.11 fast 0.89} {
    set step [expr {$scale / $factor}]
    adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
    set factor $scale
    set spef ${prefix}_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
}
