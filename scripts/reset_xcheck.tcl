# Four-state reset check

set sources [lassign $argv kit design model_list work_dir]
if {[llength $sources] == 0} {
  puts "usage: tclsh reset_xcheck.tcl KIT DESIGN MODEL_LIST WORK_DIR SOURCES..."
  exit 2
}
set script_dir [file dirname [file normalize [info script]]]

proc fail {text} {
  puts "reset xcheck: $text"
  puts "RESET XCHECK FAIL"
  exit 1
}

if {![info exists ::env(SIMULATOR)] || [string trim $::env(SIMULATOR)] eq ""} {
  fail "no simulator command given (SIMULATOR)"
}
foreach file [concat [list $model_list] $sources] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set periods {
  asap7 {0.801 4.0} ihp {5.341 20.0} asap7_1g5 {0.6677 4.0}
}
if {![dict exists $periods $kit]} {
  fail "unknown level $kit"
}
file mkdir $work_dir

# Write the file list: cell models, the design, the bench
set list_file [file join $work_dir files.f]
set output [open $list_file w]
puts $output "-f [file normalize $model_list]"
foreach file $sources {
  puts $output [file normalize $file]
}
puts $output [file join $script_dir reset_xcheck.sv]
close $output

# Run at the functional periods of the level
lassign [dict get $periods $kit] clk_ns pclk_ns
set log_file [file join $work_dir reset_xcheck.log]
puts "reset xcheck: $kit $design, clk $clk_ns ns, pclk $pclk_ns ns, log in $log_file"
set log [open $log_file w]
set command [concat $::env(SIMULATOR) [list reset_xcheck_tb -f $list_file +clk_ns=$clk_ns +pclk_ns=$pclk_ns]]
puts $log "command: $command"
set pipe [open "|$command 2>@1" r]
set lines {}
while {[gets $pipe line] >= 0} {
  puts $log $line
  lappend lines $line
  if {[string match "reset xcheck:*" $line] || [string match "RESET XCHECK*" $line]} {
    puts $line
  }
}
set status 0
if {[catch {close $pipe} message]} {
  set status 1
  puts $log "simulator: $message"
}
close $log

# Pass only on a clean exit and the bench's own verdict
if {$status != 0 || "RESET XCHECK PASS" ni $lines} {
  foreach line [lrange $lines end-9 end] {
    if {![string match "reset xcheck:*" $line] && ![string match "RESET XCHECK*" $line]} {
      puts "  $line"
    }
  }
  fail "$kit $design: an output unknown after reset, a failed assertion, or no verdict"
}
puts "reset xcheck: $kit $design, every control output known after reset"
