set mode capture
source [file join [file dirname [info script]] dir_slice.sdc]
