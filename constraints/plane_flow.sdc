# placement and repair: func timing with scan enable and test mode free
set ::sdc_mode flow
source [file join [file dirname [info script]] plane_drivers.sdc]
source [file join [file dirname [info script]] plane.sdc]
