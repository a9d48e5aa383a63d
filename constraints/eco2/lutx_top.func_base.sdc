source [file join [file dirname [info script]] .. lutx_top.func_base.sdc]
