# Hardened block instances without parameters

import re
import sys

# The slang front end copies the slice's local parameters and genvars onto
# each blackboxed instance, and OpenROAD's Verilog reader rejects
# parameters on a cell, so they are dropped from the written netlist.
block, path = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = re.compile(r"^(\s*" + re.escape(block) + r")\s+#\((?:[^()]|\([^()]*\))*\)\s*", re.M)
text, count = pattern.subn(r"\1 ", text)
open(path, "w").write(text)
print(f"netlist: dropped parameters from {count} {block} instances")
