# Testbench runs in the four-state simulator

package require json

lassign $argv kit model_list work_dir design_file
if {$design_file eq "" || [llength $argv] != 4} {
  puts "usage: tclsh bench_sim.tcl KIT MODEL_LIST WORK_DIR DESIGN_JSON"
  exit 2
}

proc fail {text} {
  puts "bench sim: $text"
  puts "BENCH SIM FAIL"
  exit 1
}

if {![info exists ::env(SIMULATOR)] || [string trim $::env(SIMULATOR)] eq ""} {
  fail "no simulator command given (SIMULATOR)"
}
foreach file [list $model_list $design_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $work_dir

# Read the design, the bench and its runs
set input [open $design_file]
set design [json::json2dict [read $input]]
close $input
set bench [dict get $design bench]
set period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]
set runs [dict get $bench plusargs]
# BENCH_RUNS replaces the design's runs (each run's plusargs, runs separated by ';'), and BENCH_EXTRA_FILES adds files
# after the bench's own
if {[info exists ::env(BENCH_RUNS)] && [string trim $::env(BENCH_RUNS)] ne ""} {
  set runs [lmap run [split $::env(BENCH_RUNS) ";"] {string trim $run}]
}
set extra_files {}
if {[info exists ::env(BENCH_EXTRA_FILES)]} {
  set extra_files $::env(BENCH_EXTRA_FILES)
}
if {[llength $runs] == 0} {
  fail "$design_file lists no bench run"
}

# Write the file list: cell models for the clock gate, the design, the bench
set list_file [file join $work_dir files.f]
set output [open $list_file w]
puts $output "-f [file normalize $model_list]"
foreach file [concat [dict get $design files] [dict get $bench files] $extra_files] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  puts $output [file normalize $file]
}
close $output

# Run each entry as sign-off does, with the first clock's period last
set failures {}
foreach plusargs $runs {
  set name [string map {+ "" " " ,} $plusargs]
  set log_file [file join $work_dir $name.log]
  set command [concat $::env(SIMULATOR) [list [dict get $bench top] -f $list_file] $plusargs +period_ns=$period_ns]
  set start [clock milliseconds]
  set log [open $log_file w]
  puts $log "command: $command"
  set pipe [open "|$command 2>@1" r]
  set verdict none
  set errors 0
  while {[gets $pipe line] >= 0} {
    puts $log $line
    if {$line in {"BENCH PASS" "BENCH FAIL"}} {
      set verdict $line
    }
    if {[regexp {^(ERROR|FATAL)\M|\$error|assertion failed} $line]} {
      incr errors
    }
  }
  set status 0
  if {[catch {close $pipe} message]} {
    set status 1
    puts $log "simulator: $message"
  }
  close $log
  set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]

  # Pass only on a clean exit, no error line and the bench's own verdict
  if {$status == 0 && $errors == 0 && $verdict eq "BENCH PASS"} {
    puts "bench sim: $kit $name passed in $seconds s"
  } else {
    puts "bench sim: $kit $name failed in $seconds s (exit $status, $errors error lines, verdict $verdict), log in $log_file"
    lappend failures $name
  }
}

if {[llength $failures] > 0} {
  fail "$kit: [llength $failures] of [llength $runs] runs failed: [join $failures {, }]"
}
puts "bench sim: $kit, [llength $runs] of [llength $runs] runs passed"
puts "BENCH SIM PASS"
