# Drop the SRAM section and its tables from a power report
/^# Estimate/,/^# Standard-cell power/{/^# Standard-cell power/!d}
