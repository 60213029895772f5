# setup repair before legalisation
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
