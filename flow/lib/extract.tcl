# Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast
# one and keeps resistance at nominal. Scaled as here, the flow's slack on clip-14 matched
# sign-off's to 0.0001 ns at every core_clk endpoint (runs/flow_signoff_slack.rst).
set extraction_scale {slow 1.12 typ 1.0 fast 0.88}

proc scale_extraction {corner} {
  set scale [dict get $::extraction_scale $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  return $scale
}

# Extraction alone annotates nothing, so each corner's SPEF is written and read back.
proc read_extracted_parasitics {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set factor 1.0
  foreach corner {slow fast} {
    set scale [dict get $::extraction_scale $corner]
    set step [expr {$scale / $factor}]
    adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
    set factor $scale
    set spef ${prefix}_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
}
