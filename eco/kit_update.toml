# Late kit release, read by scripts/kit_update.py and scripts/banned_cells.py

banned_cells = [
  "sg13g2_dlygate4sd1_1",
  "sg13g2_dlygate4sd2_1",
  "sg13g2_dlygate4sd3_1",
  "sg13g2_buf_1",
  "sg13g2_inv_1",
  "sg13g2_a21oi_2",
  "sg13g2_a221oi_1",
]

# Wire capacitance per unit length on these layers, resistance unchanged
capacitance_scale = 1.10
raised_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# A flow variable that names one cell, such as the synthesis buffer, takes the next
# size of the same function and pins in place of a banned one
[substitutes]
sg13g2_buf_1 = "sg13g2_buf_2"
sg13g2_inv_1 = "sg13g2_inv_2"
sg13g2_a21oi_2 = "sg13g2_a21oi_1"
