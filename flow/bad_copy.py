"""A copy of a placed netlist in which one register copy takes its data from another copied register's data net.

The equivalence job must read such a netlist as not equivalent; the flow's target flow-equiv-fault runs it.
Usage: bad_copy.py NETLIST OUTPUT
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# each copy instance with its data pin, in the order of the netlist
copy_pattern = re.compile(r"^ SDFH\S+ (\\\S*_copy\d+\S* +\([^;]*?\.D\()([^)]+)(\))", re.M)
copies = list(copy_pattern.finditer(text))
if len(copies) < 2:
    sys.exit(f"bad_copy: {source} holds {len(copies)} register copies, at least 2 are needed")

# the first copy takes the data net of the first copy of another register
first = copies[0]
first_data = first.group(2).strip()
other = next((match for match in copies[1:] if match.group(2).strip() != first_data), None)
if other is None:
    sys.exit("bad_copy: every copy takes the same data net")
other_data = other.group(2).strip()

text = text[:first.start(2)] + other_data + " " + text[first.end(2):]
open(target, "w").write(text)
name = first.group(1).split()[0]
print(f"bad_copy: {name} takes {other_data} in place of {first_data}")
