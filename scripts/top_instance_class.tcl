# Class of a placed instance of the top, shared by the cell tables

# The router names the cells that it adds by the step that made them, so
# the name tells a repair buffer from a hold cell even where both are of
# the same master. Synthesis names its gates _N_ and its registers by the
# RTL path.
proc instance_class {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        return shard
    }
    switch -regexp -- $cell {
        {^(FILLER|DECAP)} { return fill }
        {^TAPCELL} { return [expr {[string match PHY_EDGE* $name] ? "end cap" : "tap"}] }
    }
    switch -regexp -- $name {
        {^scan_lockup_} { return "lockup latch" }
        {^(clkbuf_|clknet_)|_port_buffer[0-9]*$|^(shift|port)_balance} { return "clock tree" }
        {^hold} { return "hold cell" }
        {^request_bus_} { return "request bus" }
        {^(input|output)[0-9]} { return "port buffer" }
        {^(load_slew|rebuffer|max_length|split|wire|buffer)[0-9]} { return "repair buffer" }
        {^remap} { return "logic rebuilt by repair" }
    }
    if {[string match _*_ $name] || [string match u_* $name]} {
        switch -regexp -- $cell {
            {^(SDF|DFF|DHL|DLL)} { return register }
            {^ICG} { return "clock gate" }
        }
        return "logic from synthesis"
    }
    return other
}
