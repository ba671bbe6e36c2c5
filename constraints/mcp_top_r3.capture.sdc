# Release 3.0, the 1.6 GHz speed grade: the capture mode is that of release 2.0,
# read from its file in this folder, since the scan clock does not change.
source [file join [file dirname [file normalize [info script]]] mcp_top.capture.sdc]
