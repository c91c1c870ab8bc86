"""Print the [frozen] except list of the ECO configuration from the ECO stage's list of touched 1.0 cells."""
import re
import sys

# Buses that the change touches as a whole are named by one pattern.
WHOLE = (
    "u_lane_feed.work_write_data",
    "u_lane_feed.collected",
    "u_config_decoder.active_loading",
    "u_config_decoder.received_mantissa",
    "u_config_decoder.received_exponent",
    "u_response_ingress.rank",
    "u_response_ingress.tap",
)

removed = []
registers = []
for line in open(sys.argv[1]):
    words = line.split()
    if line.startswith("cell removed"):
        removed.append(words[2])
    elif line.startswith("register"):
        registers.append(words[1])
    elif line.startswith("net"):
        removed += re.findall(r"new clock buffer (\S+?)\}?(?:\s|$)", line)

names = []
for register in sorted(set(registers)):
    base = re.sub(r"\[\d+\]\$.*$", "", register)
    name = base + "[*" if base in WHOLE else register
    if name not in names:
        names.append(name)
for name in sorted(removed) + names:
    print(f'    "{name}",')
