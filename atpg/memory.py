# SRAM functional model

import re

MACRO_NAME = re.compile(r'RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_c\d_bm_bist$')
CONTROL_PINS = ('CLK', 'MEN', 'WEN', 'REN', 'BIST_EN', 'BIST_CLK', 'BIST_MEN', 'BIST_WEN', 'BIST_REN')
ADDRESS_BUSES = ('ADDR', 'BIST_ADDR')
DATA_BUSES = ('DIN', 'BM', 'BIST_DIN', 'BIST_BM')


class SramError(Exception):
    pass


class Geometry:
    def __init__(self, cell, ports, words, width):
        self.cell = cell
        self.ports = ports
        self.words = words
        self.width = width
        self.address_bits = (words - 1).bit_length()
        if 1 << self.address_bits != words:
            raise SramError(f'{cell}: {words} words is not a power of two')

    def input_pins(self):
        """(pin, width) of every input, port by port, A_DLY left out."""
        pins = []
        for port in self.ports:
            pins.extend((f'{port}_{name}', 1) for name in CONTROL_PINS)
            pins.extend((f'{port}_{name}', self.address_bits) for name in ADDRESS_BUSES)
            pins.extend((f'{port}_{name}', self.width) for name in DATA_BUSES)
        return pins

    def output_pins(self):
        return [(f'{port}_DOUT', self.width) for port in self.ports]


def geometry(cell):
    match = MACRO_NAME.match(cell)
    if not match:
        return None
    ports = ('A',) if match.group(1) == '1P' else ('A', 'B')
    return Geometry(cell, ports, int(match.group(2)), int(match.group(3)))


# Three-valued words
# A value is a pair (one, zero) of bit masks: bit i of one is set when bit i can be 1, of zero when it can be 0.

def unknown(width):
    full = (1 << width) - 1
    return (full, full)


def known(value, width):
    full = (1 << width) - 1
    return (value & full, ~value & full)


def merge(first, second):
    return (first[0] | second[0], first[1] | second[1])


def select(choice, low, high):
    """Bitwise multiplexer: low where choice is 0, high where it is 1, both where it is unknown."""
    return ((choice[1] & low[0]) | (choice[0] & high[0]), (choice[1] & low[1]) | (choice[0] & high[1]))


def spread(bit, width):
    full = (1 << width) - 1
    return (full if bit[0] & 1 else 0, full if bit[1] & 1 else 0)


def choices(bit):
    """The binary values a single-bit value can take."""
    return [value for value, plane in ((0, bit[1]), (1, bit[0])) if plane & 1]


def addresses(address, bits):
    """Every address that agrees with the known bits."""
    free = [index for index in range(bits) if address[0] >> index & address[1] >> index & 1]
    base = address[0] & ~address[1] & ((1 << bits) - 1)
    found = []
    for combination in range(1 << len(free)):
        value = base
        for position, index in enumerate(free):
            if combination >> position & 1:
                value |= 1 << index
        found.append(value)
    return found


class Memory:
    def __init__(self, cell, break_mask=False):
        self.geometry = geometry(cell)
        if self.geometry is None:
            raise SramError(f'{cell} is not a single- or two-port SRAM macro of the kit')
        self.break_mask = break_mask
        width = self.geometry.width
        self.contents = {}
        self.outputs = {port: unknown(width) for port in self.geometry.ports}
        self.clocks = {port: unknown(1) for port in self.geometry.ports}

    def word(self, address):
        return self.contents.get(address, unknown(self.geometry.width))

    def evaluate(self, values):
        """Apply the input values of one instant; return the outputs after it."""
        geometry = self.geometry
        width = geometry.width
        for pin, size in geometry.input_pins():
            value = values.get(pin)
            if value is not None and (value[0] >> size or value[1] >> size):
                raise SramError(f'{geometry.cell}: value of {pin} is wider than {size} bits')

        # Resolve the BIST multiplexers and find the clock edges
        accesses = {}
        for port in geometry.ports:
            def pin(name, size):
                return values.get(f'{port}_{name}', unknown(size))
            bist = pin('BIST_EN', 1)
            muxed = {}
            for name in CONTROL_PINS[:4]:
                muxed[name] = select(bist, pin(name, 1), pin('BIST_' + name, 1))
            muxed['ADDR'] = select(spread(bist, geometry.address_bits), pin('ADDR', geometry.address_bits),
                                   pin('BIST_ADDR', geometry.address_bits))
            for name in ('DIN', 'BM'):
                muxed[name] = select(spread(bist, width), pin(name, width), pin('BIST_' + name, width))
            clock = muxed['CLK']
            previous = self.clocks[port]
            self.clocks[port] = clock
            rise_possible = previous[1] & clock[0] & 1
            rise_certain = rise_possible and not previous[0] & 1 and not clock[1] & 1
            if rise_possible:
                accesses[port] = (muxed, bool(rise_certain))

        # Work out each port's writes and read data from the contents before the edge
        writes = {}
        reads = {}
        for port, (muxed, certain) in accesses.items():
            writes[port], reads[port] = self.port_access(muxed, certain, self.outputs[port])

        # Combine the ports
        # A word that both ports write in one edge, or that one port reads while the other writes it, keeps only the
        # bits both outcomes agree on, since the kit's model then depends on the order of its events.
        for port in accesses:
            value, touched = reads[port]
            for other in accesses:
                if other == port:
                    continue
                for address in touched:
                    if address in writes[other]:
                        value = merge(value, writes[other][address])
            self.outputs[port] = value
        final = {}
        for port in accesses:
            for address, value in writes[port].items():
                final[address] = merge(final[address], value) if address in final else value
        self.contents.update(final)
        return {f'{port}_DOUT': self.outputs[port] for port in geometry.ports}

    def port_access(self, muxed, certain, held):
        """Merge the outcomes of every binary completion of edge, MEN, WEN, REN and address."""
        geometry = self.geometry
        mask = muxed['BM']
        if self.break_mask:
            mask = (mask[1], mask[0])
        candidates = addresses(muxed['ADDR'], geometry.address_bits)
        written = {}
        read = None
        touched = set()
        outcomes = 0
        for edge in ([1] if certain else [0, 1]):
            for enable in choices(muxed['MEN']):
                for write in choices(muxed['WEN']):
                    for read_enable in choices(muxed['REN']):
                        for address in candidates:
                            outcomes += 1
                            old = self.word(address)
                            active = edge and enable
                            new = select(mask, old, muxed['DIN'])
                            if active and write:
                                written.setdefault(address, []).append(new)
                            if active and read_enable:
                                data = new if write else old
                                touched.add(address)
                            else:
                                data = held
                            read = data if read is None else merge(read, data)

        # Keep the old word where some outcome leaves it alone
        final = {}
        for address, values in written.items():
            value = values[0]
            for other in values[1:]:
                value = merge(value, other)
            if len(values) < outcomes:
                value = merge(value, self.word(address))
            final[address] = value
        return final, (read, touched)
