# Drops the cell at position 12 of chain 0 from a scan cell file
/^0 12 /d
