import re
import sys

# The 500th scan flop in the netlist takes its SI from a constant, which cuts its chain there.
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
flops = list(re.finditer(r"\n\s*SDF[HL]x\w+\s+(\\\S+|\w+)\s*\(.*?\);", text, re.S))
flop = flops[499]
statement = flop.group(0)
broken = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SI(1'b0)", statement)
if broken == statement:
    sys.exit("no SI pin on " + flop.group(1))
with open(target, "w") as handle:
    handle.write(text[:flop.start()] + broken + text[flop.end():])
print("cut the chain at the SI pin of " + flop.group(1))
