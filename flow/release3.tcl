# RELEASE 3.0
# The clock rules and settings of release 2.0 carry over to the speed grade.
source [file join [file dirname [info script]] release2.tcl]
