# Routing and finishing settings

# Decap cells break rule M1.b next to some cells, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
