# Stage reports of ecc_merge: the partition's report, with the partitions counted as macros

source [file join [file dirname [info script]] .. ecc_channel report.tcl]
