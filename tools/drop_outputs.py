import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

head_end = text.index(");")
head_start = text.index("(", text.index("module"))
ports = [port.strip() for port in text[head_start + 1:head_end].split(",")]
kept = ", ".join(port for port in ports if port not in names)
text = text[:head_start + 1] + kept + text[head_end:]

for name in names:
    text = re.sub(r"\boutput(\s+(\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", r"wire\1" + name + ";", text, count=1)

sys.stdout.write(text)
