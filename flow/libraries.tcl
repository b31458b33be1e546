define_corners slow fast

foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

set_thread_count $::env(THREADS)

# Hooks hold what a particular tool adds to a stage, and stay out of the flow scripts.
proc run_hook {name} {
  if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
    uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
  }
}
