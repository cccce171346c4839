# Liberty as sign-off reads it
# The kit's clock gates carry a when condition on the clock arc, and the
# timer then stops the clock at a gate whose enable is held at 1. Sign-off
# drops that condition, so we read copies of those libraries without it,
# written into the folder given.
proc read_timing_libraries {lib_files folder} {
    file mkdir $folder
    foreach lib_file $lib_files {
        if {[file extension $lib_file] eq ".lib"} {
            set stream [open $lib_file]
            set text [read $stream]
            close $stream
            if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]} {
                set lib_file $folder/[file tail $lib_file]
                set stream [open $lib_file w]
                puts -nonewline $stream $text
                close $stream
            }
        }
        read_liberty $lib_file
    }
}
