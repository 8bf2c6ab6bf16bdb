# Scan data toggling twice a shift clock period, four times the rate of the shift peak.
set scan_toggle 2.0
