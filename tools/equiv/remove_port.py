import re
import sys

source, target = sys.argv[1], sys.argv[2]
ports = sys.argv[3:]
text = open(source).read()

# PORT LIST
header = re.search(r'module\s+\S+\s*\((.*?)\);', text, re.S)
names = [name.strip() for name in header.group(1).split(',')]
for port in ports:
    if port not in names:
        sys.exit(f'remove_port: {source} has no port {port}')
kept = ',\n    '.join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# DECLARATIONS
# The port's net stays as a wire, so whatever drove it still has a load.
for port in ports:
    pattern = r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;'
    text, count = re.subn(pattern, r'\1wire\2' + port + ';', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'remove_port: {source} declares no output {port}')
open(target, 'w').write(text)
