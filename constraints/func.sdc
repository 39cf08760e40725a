set mode func
source [file join [file dirname [info script]] dir_slice.sdc]
