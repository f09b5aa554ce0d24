# Run as openroad -exit tests/cases/views_pin_without_port.tcl with the environment of the
# slow corner of make views (VIEWS_ABSTRACT=1). tools/views.tcl must stop with FAIL on the PIN.
rename write_abstract_lef write_block_abstract

# EXTRA PIN
# The abstract gains an input pin on the west edge that no port of the block has.
proc write_abstract_lef {args} {
  write_block_abstract {*}$args
  set path [lindex $args end]
  set stream [open $path]
  set text [read $stream]
  close $stream
  set first [string first "  PIN " $text]
  set pin [join {
    "  PIN spare_in"
    "    DIRECTION INPUT ;"
    "    USE SIGNAL ;"
    "    PORT"
    "      LAYER Metal3 ;"
    "        RECT  0 20.16 0.72 20.36 ;"
    "    END"
    "  END spare_in"
  } \n]
  set stream [open $path w]
  puts -nonewline $stream [string range $text 0 $first-1]$pin\n[string range $text $first end]
  close $stream
}

source [file join [file dirname [info script]] .. .. tools views.tcl]
