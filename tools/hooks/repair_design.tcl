# laypnr leaves nets of ports under case analysis unbuffered (RSZ-9702), and scan_en reaches every flop
repair_design -case_ports
