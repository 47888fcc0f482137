#!/usr/bin/env python3
import json
import re
import shutil
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[3]
target = Path(sys.argv[1]) if len(sys.argv) > 1 else root / "build/checks/xprop_bad"

design = json.loads((root / "design.json").read_text())
for name in design["files"]:
    (target / name).parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(root / name, target / name)
(target / "design.json").write_text(json.dumps(design, indent=2))

# reg_ack loses its reset value and keeps whatever it powered up with
port = target / "rtl/reg_port.sv"
text, count = re.subn(r"(if \(!reg_rst_n\) begin.*?)\n\s*reg_ack\s*<= 1'b0;", r"\1", port.read_text(), count=1, flags=re.S)
if count != 1:
    sys.exit("reset of reg_ack not found in rtl/reg_port.sv")
port.write_text(text)
print(f"RTL copy without the reset of reg_ack in {target}")
