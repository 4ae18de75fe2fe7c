# core clock period of the 1.1 GHz grade, level tnr_1100
set core_period 909
source [file join [file dirname [info script]] tnr_func_body.sdc]
