# Settings of the RESULT register ECO on asap7

source [file join [file dirname [info script]] asap7.tcl]
