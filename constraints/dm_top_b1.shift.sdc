# dm_top revision B1 scan shift mode, read by sign-off
# B1 changes no shift budget, so this mode is the base's.

source [file join [file dirname [info script]] dm_top.shift.sdc]
