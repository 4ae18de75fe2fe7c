# core clock period of the 1.0 GHz grade, level tnr
set core_period 1000
source [file join [file dirname [info script]] tnr_func_body.sdc]
