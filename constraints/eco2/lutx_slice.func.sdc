source [file join [file dirname [info script]] .. lutx_slice.func.sdc]
source [file join [file dirname [info script]] lutx_slice.ring_reset.sdc]
