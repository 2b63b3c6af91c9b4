# Equivalence of the stitched netlist with the RTL

lassign $argv kit build_dir netlist_file
if {$netlist_file eq ""} {
  set netlist_file [file join $build_dir 3_2_scan_stitch.v]
}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/design.tcl
source $flow_dir/$kit.tcl

# Work in the real folder, since eqcheck refuses a path through a link
set work [file normalize [file join $build_dir equiv]]
file delete -force $work
file mkdir $work/in
puts "equiv: working in $work"

# Write the reference without the scan outputs
set lib_words {}
foreach lib $libs(slow) {
  lappend lib_words --lib $lib
}
puts "equiv: writing the reference"
exec $::env(GATESYN) ref --top $top -G TAPS=$taps {*}$lib_words --remove-port scan_out \
  --threads $::env(THREADS) --findings $work/in/ref.findings -o $work/in/ref.v \
  {*}$::env(RTL_FILES) >@ stdout 2>@ stderr

# Copy the netlist without the scan outputs
set file [open $netlist_file]
set netlist [read $file]
close $file
set before [string length $netlist]
regsub -all {,\s*scan_out\s*\)} $netlist ")" netlist
regsub -all {\(\s*scan_out\s*,} $netlist "(" netlist
regsub -all {\s*scan_out\s*,} $netlist "" netlist
regsub -all {\n\s*output\s*\[\d+:0\]\s*scan_out\s*;} $netlist "" netlist
regsub -all {\n\s*assign\s+scan_out\[\d+\]\s*=[^;]*;} $netlist "" netlist
if {[regexp {scan_out} $netlist]} {
  error "scan_out is still in the netlist copy"
}
set file [open $work/in/net.v w]
puts -nonewline $file $netlist
close $file
puts "equiv: netlist copy without scan_out ([expr {$before - [string length $netlist]}] characters fewer)"

# Take the synthesis stages as hints, where the build has them
set hints {}
if {[file isdirectory $build_dir/synth_stages]} {
  file copy $build_dir/synth_stages $work/in/stages
  set hints "hints: \['in/stages'\]\n"
}

# Write the job
set boxes {}
if {[file exists $work/in/ref.v.boxes]} {
  set boxes ", 'in/ref.v.boxes'"
}
set ignored {}
if {[info exists tap_cell]} {
  set ignored "ignored_cells: \['$tap_cell'\]\n"
}
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v'$boxes\]"
puts $job "  - \['in/net.v'$boxes\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs(slow) {format '%s' $lib}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'pclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts -nonewline $job $hints
puts -nonewline $job $ignored
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Run the proof; only exit 0 passes
puts "equiv: proving"
cd $work
if {[catch {exec $::env(EQCHECK) --config job.yaml >@ stdout 2>@ stderr} result options]} {
  set code [lindex [dict get $options -errorcode] end]
  puts "equiv: FAIL, eqcheck ended with $code"
  exit 1
}
puts "equiv: PASS"
