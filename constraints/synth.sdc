set mode func
set synthesis 1
source [file join [file dirname [info script]] dir_slice.sdc]
