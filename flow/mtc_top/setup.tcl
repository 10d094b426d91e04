# Top session setup

source [file join [file dirname [info script]] .. common procs.tcl]
