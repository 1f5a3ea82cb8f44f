import re
import sys

BUFFERS = re.compile(r'sg13g2_(buf|dlygate)')
INVERTERS = re.compile(r'sg13g2_inv_')
PARTITION = 'splat_bank'


def tokens(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    return re.findall(r'\\\S+|[A-Za-z_][\w$]*|\d+\'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S', text)


def read_netlist(path):
    items = tokens(open(path).read())
    widths = {}
    directions = {}
    instances = {}
    aliases = []
    position = items.index('module') + 1
    name = items[position]

    # Width and bits of a declared name, most significant bit first.
    def bits_of(net):
        if net in widths:
            high, low = widths[net]
            step = -1 if high >= low else 1
            return [f'{net}[{index}]' for index in range(high, low + step, step)]
        return [net]

    # Bits of an expression: a name, a bit or part select, a constant or a concatenation.
    def expression(position):
        if items[position] == '{':
            bits = []
            position += 1
            while items[position] != '}':
                part, position = expression(position)
                bits.extend(part)
                if items[position] == ',':
                    position += 1
            return bits, position + 1
        word = items[position]
        if "'" in word:
            size, value = word.split("'")
            return [f"1'b{value[-1]}"] * int(size), position + 1
        position += 1
        if word.startswith('\\'):
            return [word], position
        if items[position] == '[':
            high = int(items[position + 1])
            if items[position + 2] == ':':
                low = int(items[position + 3])
                step = -1 if high >= low else 1
                return [f'{word}[{index}]' for index in range(high, low + step, step)], position + 5
            return [f'{word}[{high}]'], position + 3
        return bits_of(word), position

    # MODULE ITEMS
    position = items.index(';', position) + 1
    while items[position] != 'endmodule':
        word = items[position]
        if word in ('input', 'output', 'inout', 'wire'):
            position += 1
            width = None
            if items[position] == '[':
                width = (int(items[position + 1]), int(items[position + 3]))
                position += 5
            while items[position] != ';':
                if items[position] != ',':
                    if width:
                        widths[items[position]] = width
                    if word != 'wire':
                        directions[items[position]] = word
                position += 1
            position += 1
        elif word == 'assign':
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            aliases.extend(zip(left, right))
            position += 1
        else:
            master, instance = word, items[position + 1]
            position += 3
            pins = {}
            while items[position] != ')':
                if items[position] == ',':
                    position += 1
                    continue
                pin = items[position + 1]
                if items[position + 3] == ')':
                    bits, position = [], position + 4
                else:
                    bits, position = expression(position + 3)
                    position += 1
                pins[pin] = bits
            instances[instance] = (master, pins)
            position += 2
    return name, widths, directions, instances, aliases


class Netlist:
    def __init__(self, path):
        self.name, self.widths, self.directions, self.instances, aliases = read_netlist(path)
        self.root = {}
        for left, right in aliases:
            self.root[self.find(left)] = self.find(right)
        self.loads = {}
        self.drivers = {}
        for instance, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    if self.is_output(master, pin):
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, len(bits) - 1 - index))
        self.scan_flops = {name for name, (master, pins) in self.instances.items() if 'SCD' in pins}

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    @staticmethod
    def is_output(master, pin):
        if master == PARTITION:
            return pin in ('dot_ready', 'req_valid', 'req_port', 'req_addr', 'req_data', 'req_tag', 'req_line',
                           'ret_valid', 'ret_data', 'cfg_rvalid', 'cfg_rdata', 'lane_lines', 'scan_out')
        return pin in ('Q', 'Q_N', 'X', 'Y', 'GCLK', 'L_HI', 'L_LO')

    def port_bit(self, port, index):
        if port in self.widths:
            return self.find(f'{port}[{index}]')
        return self.find(port)

    # Scan stops reached from a net through buffers and inverters: scan data pins, partition scan inputs and scan
    # outputs, each with the number of inverters on its way.
    def stops(self, net, scan_out):
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == scan_out:
                found.append(('port', None, None, inversions))
            for instance, pin, index in self.loads.get(net, []):
                master, pins = self.instances[instance]
                if pin == 'SCD':
                    found.append(('flop', instance, None, inversions))
                elif master == PARTITION and pin == 'scan_in':
                    found.append(('partition', instance, index, inversions))
                elif BUFFERS.match(master) and pin == 'A':
                    pending.append((self.find(pins['X'][0]), inversions))
                elif INVERTERS.match(master) and pin == 'A':
                    pending.append((self.find(pins['Y'][0]), inversions + 1))
        return found

    # Flops of chain k, in shift order; a partition on the way adds the flops of its own chain.
    def chain(self, index, partition=None):
        net = self.port_bit('scan_in', index)
        scan_out = self.port_bit('scan_out', index)
        members = []
        while True:
            found = self.stops(net, scan_out)
            if len(found) != 1:
                sys.exit(f'{self.name} chain {index}: {len(found)} scan stops after {len(members)} flops '
                         f'({[stop[1] for stop in found]}), not one')
            kind, instance, bit, inversions = found[0]
            if inversions % 2:
                sys.exit(f'{self.name} chain {index}: the link to {instance or "scan_out"} inverts the data')
            if kind == 'port':
                return members
            if kind == 'flop':
                if instance in members:
                    sys.exit(f'{self.name} chain {index}: loop at {instance}')
                members.append(instance)
                net = self.find(self.instances[instance][1]['Q'][0])
            else:
                if partition is None:
                    sys.exit(f'{self.name} chain {index}: reaches {instance}, give the partition netlist')
                members.extend(f'{instance}.{flop}' for flop in partition.chain(bit))
                bits = self.instances[instance][1]['scan_out']
                net = self.find(bits[len(bits) - 1 - bit])


# Plusargs of the scan bench: the chain count and the scan flops on each chain.
def main():
    top = Netlist(sys.argv[1])
    partition = Netlist(sys.argv[2]) if len(sys.argv) > 2 else None
    count = top.widths.get('scan_in', (0, 0))[0] + 1
    chained = set()
    lengths = []
    for index in range(count):
        members = top.chain(index, partition)
        lengths.append(len(members))
        chained.update(members)

    # Every scan flop of the netlist, those of each partition instance included, lies on one chain.
    every = set(top.scan_flops)
    if partition is not None:
        for instance, (master, pins) in top.instances.items():
            if master == PARTITION:
                every.update(f'{instance}.{flop}' for flop in partition.scan_flops)
    missing = sorted(every - chained)
    if missing:
        sys.exit(f'{top.name}: {len(missing)} scan flops on no chain, such as {missing[:3]}')

    print(f'+chains={count}')
    for index, length in enumerate(lengths):
        print(f'+length{index}={length}')
    print(f'// {top.name}: {len(every)} scan flops on {count} chains', file=sys.stderr)


if __name__ == '__main__':
    main()
