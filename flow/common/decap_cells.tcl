# Decap cell capacitance

# Capacitance of each decap cell in fF. Provisional figures until the cells
# are characterized.
set decap_capacitance {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
