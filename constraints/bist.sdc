set mode bist
source [file join [file dirname [info script]] dir_slice.sdc]
