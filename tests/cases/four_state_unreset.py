import re
import sys

# the res_valid register fed from its own output, so that no reset reaches it
text = open(sys.argv[1]).read()
flop = re.search(r"\\(\S*/)?res_valid\$\S*\s+\(.*?\);", text, flags=re.S)
if flop is None:
    sys.exit("four_state_unreset: no res_valid register in the netlist")
output = re.search(r"\.QN\(([^()]*)\)", flop.group(0)).group(1)
statement = re.sub(r"\.D\([^()]*\)", f".D({output})", flop.group(0), count=1)
open(sys.argv[2], "w").write(text[:flop.start()] + statement + text[flop.end():])
