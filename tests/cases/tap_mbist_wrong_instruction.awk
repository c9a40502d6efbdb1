# Bit 1 of IJTAG_ACCESS goes in as 0, so the SIBs are scanned under BYPASS.
$1 == "sequence" { sequence = $2 }
sequence == "open_sibs" && $5 == "ir[1]" { $3 = 1 - $3 }
{ print }
