# The first scan input in the netlist that is not already on a scan_in port
# is moved to scan_in[0]. Chain 0 then skips the flops before it, or another
# chain shifts chain 0's pattern, and either way a scan output goes wrong.
/\.SI(scan_in\[/b
/\.SI(/{
  x
  /moved/{
    x
    b
  }
  s/.*/moved/
  x
  s/\.SI([^)]*)/.SI(scan_in[0])/
}
