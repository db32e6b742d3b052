"""Writes the [[allow]] entries for instruction bits that no unit reads, from ALU_SLOTS in rtl/pip_pkg.sv."""
import pathlib
import re
import sys

INSTR_BITS = 256
SLOT_BITS = 16
ENCODED_SLOTS = 6
RESERVED_LSB = 191
TILES = 8

package = pathlib.Path("rtl/pip_pkg.sv").read_text()
slots = int(re.search(r"localparam int ALU_SLOTS = (\d+);", package)[1])
unread = [bit for bit in range(INSTR_BITS)
          if SLOT_BITS * slots <= bit < SLOT_BITS * ENCODED_SLOTS or bit >= RESERVED_LSB]

level = sys.argv[1]
copies = TILES if level == "pip_array" else 1
names = [f"instr_data[{INSTR_BITS * tile + bit}]" for tile in range(copies) for bit in unread]
reason = f"reserved instruction bits, and the fields of the ALU slots that a tile of {slots} slots does not have"

print(f"# written by scripts/unread_bits.py {level} from ALU_SLOTS = {slots}; do not edit")
print("[[allow]]")
print('what = "unread_input"')
print("names = [")
for start in range(0, len(names), 6):
    print("  " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
print("]")
print(f'reason = "{reason}"')
