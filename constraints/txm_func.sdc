set clock_period 1000
set shifting 0
set scan_budget 500
source [file join [file dirname [info script]] txm_common.sdc]
