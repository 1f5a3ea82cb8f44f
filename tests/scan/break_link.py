import re
import sys

from chains import Netlist

# A copy of a netlist in which the middle flop of one chain is bypassed: the next flop's scan data pin takes
# the bypassed flop's scan data net, so the chain is one flop shorter than the netlist's count.
source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
netlist = Netlist(source)
members = netlist.chain(chain)
middle = len(members) // 2
bypassed, follower = members[middle - 1], members[middle]
bypassed_net = netlist.instances[bypassed][1]['SCD'][0]

text = open(source).read()
start = re.search(r'^\s*\S+\s+' + re.escape(follower) + r'\s', text, re.M).start()
end = text.index(';', start)
block, count = re.subn(r'\.SCD\((.*?)\)', lambda match: f'.SCD({bypassed_net} )', text[start:end], count=1)
if count != 1:
    sys.exit(f'break_link: no scan data pin on {follower}')
open(target, 'w').write(text[:start] + block + text[end:])
print(f'chain {chain}: {follower} now takes the scan data of {bypassed}, which leaves the chain')
