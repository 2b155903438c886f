"""Copies a kit cell model without its specify block, for Icarus.

The timing checks drive the delayed copies of the pins that the function
uses, so each delayed pin is assigned from its pin instead.
"""
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)


def add_assigns(match):
    names = [name.strip() for name in match.group(1).split(",")]
    pins = [name for name in names if name.startswith("delayed_") and "__" not in name]
    assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in pins)
    return match.group(0) + "\n" + assigns


text = re.sub(r"^\s*wire\s+(delayed_[^;]*);", add_assigns, text, flags=re.M)
sys.stdout.write(text)
