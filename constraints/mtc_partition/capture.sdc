# Partition constraints, scan capture mode

set sdc_mode capture
source [file join [file dirname [info script]] func.sdc]
