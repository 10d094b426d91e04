# Top-level constraints, test access port mode

set sdc_mode tap
source [file join [file dirname [info script]] func.sdc]
