# BUMP ARRAY
# Site (column, row) stands at origin + pitch * (column, row), in um. Derived in the specification's
# section on the release 1.3 change.
origin 17.925 40.900
pitch 50.000
columns 13
rows 8
pad 16.000

# SITES
# One line a row, north first, its sites from west to east; - is a site without a bump.
row 7 VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW
row 6 VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS
row 5 VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW
row 4 VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS
row 3 VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD
row 2 VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS
row 1 VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD
row 0 VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS
