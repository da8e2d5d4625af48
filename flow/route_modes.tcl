# Each mode is read into a mode of its own and timed at both corners, so that repairs see the reset and scan paths
# of shift as well as the functional ones. The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so they are read again whenever the parasitics change.
proc read_mode {mode file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc -mode $mode $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "constraints $file: $message"
  }
  # notes on the modes themselves are no faults of the constraints: the first mode takes over the session's (3451),
  # a mode is read before its scenes are made (3373), and a command that names no scene takes the first (1556)
  set warnings [regexp -all -line {^\[WARNING (?!STA-3451|STA-3373|STA-1556)} $log]
  if {$warnings > 0} {
    error "constraints $file: $warnings warnings, each a constraint that matches nothing or is dropped"
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc read_modes {} {
  read_mode func $::env(SDC_FILE)
  read_mode shift $::env(SHIFT_SDC_FILE)
  if {"shift_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  }
  set_mode func
}
