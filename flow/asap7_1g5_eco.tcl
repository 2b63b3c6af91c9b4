# Settings of the RESULT register ECO on asap7_1g5

source [file join [file dirname [info script]] asap7_1g5.tcl]
