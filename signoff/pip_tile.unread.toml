# written by scripts/unread_bits.py pip_tile from ALU_SLOTS = 5; do not edit
[[allow]]
what = "unread_input"
names = [
  "instr_data[80]", "instr_data[81]", "instr_data[82]", "instr_data[83]", "instr_data[84]", "instr_data[85]",
  "instr_data[86]", "instr_data[87]", "instr_data[88]", "instr_data[89]", "instr_data[90]", "instr_data[91]",
  "instr_data[92]", "instr_data[93]", "instr_data[94]", "instr_data[95]", "instr_data[191]", "instr_data[192]",
  "instr_data[193]", "instr_data[194]", "instr_data[195]", "instr_data[196]", "instr_data[197]", "instr_data[198]",
  "instr_data[199]", "instr_data[200]", "instr_data[201]", "instr_data[202]", "instr_data[203]", "instr_data[204]",
  "instr_data[205]", "instr_data[206]", "instr_data[207]", "instr_data[208]", "instr_data[209]", "instr_data[210]",
  "instr_data[211]", "instr_data[212]", "instr_data[213]", "instr_data[214]", "instr_data[215]", "instr_data[216]",
  "instr_data[217]", "instr_data[218]", "instr_data[219]", "instr_data[220]", "instr_data[221]", "instr_data[222]",
  "instr_data[223]", "instr_data[224]", "instr_data[225]", "instr_data[226]", "instr_data[227]", "instr_data[228]",
  "instr_data[229]", "instr_data[230]", "instr_data[231]", "instr_data[232]", "instr_data[233]", "instr_data[234]",
  "instr_data[235]", "instr_data[236]", "instr_data[237]", "instr_data[238]", "instr_data[239]", "instr_data[240]",
  "instr_data[241]", "instr_data[242]", "instr_data[243]", "instr_data[244]", "instr_data[245]", "instr_data[246]",
  "instr_data[247]", "instr_data[248]", "instr_data[249]", "instr_data[250]", "instr_data[251]", "instr_data[252]",
  "instr_data[253]", "instr_data[254]", "instr_data[255]",
]
reason = "reserved instruction bits, and the fields of the ALU slots that a tile of 5 slots does not have"
