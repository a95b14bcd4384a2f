set clock_period 10000
set shifting 1
set scan_budget 5000
source [file join [file dirname [info script]] txm_common.sdc]
