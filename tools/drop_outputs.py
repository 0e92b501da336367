import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
# Each named output leaves the port list and becomes a plain wire.
for port in ports:
    text = re.sub(r"(\(|,)\s*%s\s*(,|\))" % re.escape(port),
                  lambda m: m.group(1) if m.group(2) == "," else m.group(2), text, count=1)
    text = re.sub(r"\boutput(\s+\[[0-9]+:[0-9]+\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text)
open(target, "w").write(text)
