import re
import sys

sys.path.insert(0, "checks")
from netlist import Netlist
from scan_trace import trace


def connect(text, instance, pin, net):
    name = instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else "\\" + instance + " "
    start = re.search(rf"^\s*\w+\s+{re.escape(name)}\s*\(", text, flags=re.M).start()
    end = text.index(";", start)
    statement = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


# chain 3 cut from its scan input, and the 100th flop of chain 9 left in capture mode
netlist = Netlist(sys.argv[1])
flops = trace(netlist, netlist.loads(), 9)[0]
text = open(sys.argv[1]).read()
text = text.replace("(scan_in[3])", "(1'b0)")
text = connect(text, flops[99], "SE", "1'b0")
open(sys.argv[2], "w").write(text)
