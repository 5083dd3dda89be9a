# the libraries of one mode and corner exactly as sign-off read them, from the timing script that it
# wrote. its SEQ copies differ from the kit's in the clock gate arcs, which have no when condition there
proc read_signoff_libraries {sta_script} {
  set script [open $sta_script]
  set libraries {}
  while {[gets $script line] >= 0} {
    if {[regexp {^set ::so::libs (\[list .*\])$} $line -> list]} {
      set libraries [eval [string range $list 1 end-1]]
    }
  }
  close $script
  if {[llength $libraries] == 0} {
    puts "Error: no library list in $sta_script"
    exit 1
  }
  foreach library $libraries {
    read_liberty $library
  }
}
