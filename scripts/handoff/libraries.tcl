# ======================================================================
# libraries.tcl  Cell and macro Liberty files of one corner
# ======================================================================

# The platform's lists for the L, R and SL threshold tags, and the regfile
# macros' typical views, which serve at both corners. With a folder given,
# the SEQ libraries are read from copies there (see seq_copy).
proc corner_libraries {corner {copies ""}} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process     [dict get {slow SS fast FF SS SS FF FF} $corner]
  set libraries   {}
  foreach tag {L R SL} {
    foreach pattern {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                     SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
      set library $library_dir/asap7sc7p5t_[format $pattern $tag $process]
      if {$copies ne "" && [string match *_SEQ_* $library]} {
        set library [seq_copy $library $copies]
      }
      lappend libraries $library
    }
  }
  lappend libraries $library_dir/fakeregfile_128x64.lib $library_dir/fakeregfile_32x46.lib
  return $libraries
}

# The ICG cells' GCLK fall arc carries the condition "(ENA) + (!ENA * SE)",
# and OpenSTA then passes no clock through a gate whose SE is held at 1, so
# in shift mode the lane and solver registers lose their clock. The copy
# drops that one condition and keeps the rest of the file.
proc seq_copy {library copies} {
  set copy $copies/[file tail $library]
  if {[file exists $copy]} {
    return $copy
  }
  file mkdir $copies
  set stream [open $library]
  set text   [read $stream]
  close $stream
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$count == 0} {
    error "no ICG condition found in $library"
  }

  # Written under a private name and renamed, so that parallel sessions
  # never read half a file.
  set partial $copy.[pid]
  set stream [open $partial w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $partial $copy
  return $copy
}

proc read_corner_libraries {corner {copies ""}} {
  foreach library [corner_libraries $corner $copies] {
    if {![file readable $library]} {
      error "missing library $library"
    }
    read_liberty $library
  }
}
