source [file join [file dirname [info script]] .. lutx_slice.shift.sdc]
source [file join [file dirname [info script]] lutx_slice.ring_reset.sdc]
