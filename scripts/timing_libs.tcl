# ==============================================================================
# timing_libs.tcl : kit Liberty of one corner for own timing runs
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/kit_libs.tcl

# The kit's clock gates pass a clock edge only while ENA or SE is free, so a
# gate whose SE is held at 1 (scan_en in shift) would leave its registers
# untimed. The SEQ files are read from copies in work without that condition.
proc read_timing_libs {tag work} {
  file mkdir $work
  foreach lib [kit_libs $tag] {
    if {[string match *_SEQ_* $lib]} {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text
      set lib $work/[file tail $lib]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
    }
    read_liberty $lib
  }
}
