# Scan shift check

lassign $argv kit netlist chain_file model_list work_dir
if {$work_dir eq ""} {
  puts "usage: tclsh scan_shift.tcl KIT NETLIST CHAIN_FILE MODEL_LIST WORK_DIR"
  exit 2
}
set script_dir [file dirname [file normalize [info script]]]

proc fail {text} {
  puts "scan shift: $text"
  puts "SCAN SHIFT FAIL"
  exit 1
}

if {![info exists ::env(SIMULATOR)] || [string trim $::env(SIMULATOR)] eq ""} {
  fail "no simulator command given (SIMULATOR)"
}
foreach file [list $netlist $chain_file $model_list] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $work_dir

# Read the chain list
set chains {}
set input [open $chain_file]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(#|$)} $line] || [string match "  *" $line]} {
    continue
  }
  if {![regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+) (\d+) (inverting|straight)$} $line \
          -> number clock length scan_in scan_out inversions parity]} {
    close $input
    fail "cannot read line of $chain_file: $line"
  }
  if {$scan_in ne "scan_in\[$number\]" || $scan_out ne "scan_out\[$number\]"} {
    close $input
    fail "chain $number runs from $scan_in to $scan_out"
  }
  if {($inversions % 2 == 1) != ($parity eq "inverting")} {
    close $input
    fail "chain $number: $inversions inversions but $parity"
  }
  dict set chains $number [list $clock $length $parity]
}
close $input
if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7 8}} {
  fail "$chain_file lists chains [lsort -integer [dict keys $chains]], not 0 to 8"
}
dict for {number chain} $chains {
  lassign $chain clock length parity
  puts "scan shift: chain $number on $clock, $length flops, $parity"
}

# Write the file list
set list_file [file join $work_dir files.f]
set output [open $list_file w]
puts $output "-f [file normalize $model_list]"
puts $output [file normalize $netlist]
puts $output [file join $script_dir scan_shift.sv]
close $output

# Run the bench in shift mode at the kit's shift period
set period_ns [dict get {asap7 10.0 ihp 40.0 asap7_1g5 10.0} $kit]
set plusargs [list +period_ns=$period_ns]
dict for {number chain} $chains {
  lassign $chain clock length parity
  lappend plusargs +length$number=$length +invert$number=[expr {$parity eq "inverting"}]
}
set log_file [file join $work_dir scan_shift.log]
puts "scan shift: $kit, [file tail $netlist], log in $log_file"
set log [open $log_file w]
set command [concat $::env(SIMULATOR) [list scan_shift_tb -f $list_file] $plusargs]
puts $log "command: $command"
set pipe [open "|$command 2>@1" r]
set lines {}
while {[gets $pipe line] >= 0} {
  puts $log $line
  lappend lines $line
  if {[string match "scan shift:*" $line] || [string match "SCAN SHIFT*" $line]} {
    puts $line
  }
}
set status 0
if {[catch {close $pipe} message]} {
  set status 1
  puts $log "simulator: $message"
}
close $log

# Pass only on a clean exit with every chain passed
set passed {}
foreach line $lines {
  if {[regexp {^scan shift: chain (\d+) PASS} $line -> number]} {
    lappend passed $number
  }
}
set missing {}
foreach number [dict keys $chains] {
  if {$number ni $passed} {
    lappend missing $number
  }
}
if {$status != 0 || [llength $missing] > 0 || "SCAN SHIFT PASS" ni $lines} {
  foreach line [lrange $lines end-9 end] {
    if {![string match "scan shift:*" $line] && ![string match "SCAN SHIFT*" $line]} {
      puts "  $line"
    }
  }
  fail "$kit: chains [join $missing {, }] failed or did not run"
}
puts "scan shift: $kit, all [dict size $chains] chains shift"
