# Release 3.0, the 1.6 GHz speed grade: the core clock at 625 ps. Everything
# else is the functional constraints of release 2.0, read from its file in this
# folder, whose crossing bounds follow the core period.
set core_period 625
source [file join [file dirname [file normalize [info script]]] mcp_top.func.sdc]
