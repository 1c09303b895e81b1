# One group names no port, and scan_en, which case analysis holds, is asked for a setup path.
lappend groups no_port input {^ingress_block} setup
lappend groups scan_en input {^scan_en$} setup
