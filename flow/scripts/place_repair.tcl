# setup repair before legalisation
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# timing repair can leave a few long nets over the slew limit
repair_design
