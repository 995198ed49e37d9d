# scan shift runs at 100 MHz in every release
source [file join [file dirname [info script]] ../bioko_dce.shift.sdc]
