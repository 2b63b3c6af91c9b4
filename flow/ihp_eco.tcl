# Settings of the RESULT register ECO on ihp

source [file join [file dirname [info script]] ihp.tcl]
