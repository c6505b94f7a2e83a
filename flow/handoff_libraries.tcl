# ============================================================================
# handoff_libraries.tcl  Kit Liberty of one corner for the views
# ============================================================================

# The kit's clock gates pass the falling clock edge only under the condition
# that an enable is high, and OpenSTA then stops the clock at every gate whose
# enable is held at 1, as scan_en holds the test enables in mode shift. The
# view sessions read copies of the sequential libraries without that
# condition, so every register is clocked, as at sign-off. Each session
# writes them to a folder of its own.
proc corner_libraries {corner folder} {
  global cell_flavours macro_libs
  set kit {}
  foreach flavour $cell_flavours {
    set kit [concat $kit [kit_libs $flavour $corner]]
  }
  set kit [concat $kit [kit_libs R $corner {INVBUF SEQ}]]

  file mkdir $folder
  set libraries {}
  foreach library $kit {
    if {![string match *_SEQ_* [file tail $library]]} {
      lappend libraries $library
      continue
    }
    set handle [open $library]
    set text [read $handle]
    close $handle
    set pattern {(\n\s*timing \(\) \{[^{}]*timing_type : combinational[^{}]*)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text] == 0} {
      error "no conditional clock-gate arc in $library"
    }
    set copy $folder/[file tail $library]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend libraries $copy
  }
  return [concat $libraries $macro_libs]
}

# A timing session of one corner on a routed layout and its extraction, in
# mode func: the corner's libraries (written to a folder named by tag), the
# layout, the extraction (which must fit the layout) and the constraints
proc read_corner_session {corner layout spef tag} {
  global build_dir
  set folder $build_dir/views_work/liberty_${tag}_$corner
  define_corners $corner
  foreach library [corner_libraries $corner $folder] {
    read_liberty -corner $corner $library
  }
  read_db $layout
  set messages [capture {read_spef -corner $corner $spef}]
  if {[regexp -line {^\[WARNING.*$} $messages line]} {
    error "$spef does not fit $layout: $line"
  }
  set ::clock_tree_built 1
  read_sdc constraints/mrp_func.sdc
}
