"""Reference model of the merge engine: final DRAM image, NoC responses and error counts."""

import ecc_code

GRANULE_ADDR_BITS = 26
GRANULE_SPACE = 1 << GRANULE_ADDR_BITS
GRANULE_BYTES = 32
FULL_STROBE = (1 << GRANULE_BYTES) - 1
CHANNELS = 8
PARKED_CHANNELS = range(4, 8)

# Code region: two halves per 16-granule line, so one eighth of the channel's space
CODE_REGION_GRANULES = GRANULE_SPACE // 8
CODE_BASE_RESET = 0x3800000
SLOTS_PER_HALF = 8
SLOT_BITS = 32

MASK64 = (1 << 64) - 1
PATTERN_SEED = 0x5EC0DED5EC0DED00


def splitmix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def pattern(channel, granule):
    """Contents of a data granule that no test has written."""
    data = 0
    for word in range(4):
        seed = PATTERN_SEED ^ (channel << 40) ^ (granule << 4) ^ word
        data |= splitmix64(seed) << (64 * word)
    return data


def code_offset(code_base, address):
    return (address - code_base) % GRANULE_SPACE


def in_code_region(code_base, address):
    return code_offset(code_base, address) < CODE_REGION_GRANULES


def code_half_address(code_base, granule):
    line = granule >> 4
    half = (granule >> 3) & 1
    return (code_base + 2 * line + half) % GRANULE_SPACE


def slot_shift(granule):
    """Bit position of the granule's 32-bit code within its code half."""
    return SLOT_BITS * (granule & 7)


def granules_of_half(code_base, address):
    offset = code_offset(code_base, address)
    line = offset >> 1
    half = offset & 1
    return [(line << 4) | (half << 3) | slot for slot in range(SLOTS_PER_HALF)]


def noc_address(channel, granule):
    """NoC address bits 33:5 of a channel granule."""
    return (((channel >> 2) & 1) << 28) | ((granule >> 4) << 6) | ((channel & 3) << 4) | (granule & 15)


def split_noc_address(address):
    """Channel and channel granule of NoC address bits 33:5."""
    channel = (((address >> 28) & 1) << 2) | ((address >> 4) & 3)
    granule = (((address >> 6) & ((1 << 22) - 1)) << 4) | (address & 15)
    return channel, granule


def strobe_bits(strobe):
    """Expand byte strobes to a 256-bit mask."""
    mask = 0
    for byte in range(GRANULE_BYTES):
        if (strobe >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class ChannelModel:
    """DRAM of one channel as the engine leaves it, one accepted write at a time.

    Every partial write is taken as its own tracker entry, which reads back once. Writes that the
    partition merges into one entry give the same image as long as their read-back is clean.
    """

    def __init__(self, channel=0, code_base=CODE_BASE_RESET, initial=None):
        self.channel = channel
        self.code_base = code_base
        self.memory = dict(initial or {})
        self.touched = set()
        self.undefined = set()
        self.corrected = 0
        self.uncorrectable = 0

    def default(self, address):
        if in_code_region(self.code_base, address):
            half = 0
            for granule in granules_of_half(self.code_base, address):
                code = ecc_code.encode_granule(pattern(self.channel, granule))
                half |= code << slot_shift(granule)
            return half
        return pattern(self.channel, address)

    def read(self, address):
        if address not in self.memory:
            return self.default(address)
        return self.memory[address]

    def stored_code(self, granule):
        half = self.read(code_half_address(self.code_base, granule))
        return (half >> slot_shift(granule)) & ((1 << SLOT_BITS) - 1)

    def store_code(self, granule, code):
        address = code_half_address(self.code_base, granule)
        shift = slot_shift(granule)
        half = self.read(address) & ~(((1 << SLOT_BITS) - 1) << shift)
        self.memory[address] = half | (code << shift)

    def write(self, granule, data, strobe, flips=0):
        """Apply one accepted write. flips are the bits flipped in the read-back that serves it."""
        if in_code_region(self.code_base, granule):
            raise ValueError(f"granule {granule:#x} lies in the code region")
        self.touched.add(granule)
        if strobe == FULL_STROBE:
            self.undefined.discard(granule)
            merged = data
            poison = 0
        else:
            read_data = self.read(granule) ^ flips
            merged, poison, corrected, poisoned = ecc_code.merge_granule(
                data, strobe, read_data, self.stored_code(granule))
            if granule not in self.undefined:
                self.corrected += int(corrected)
                self.uncorrectable += int(poisoned)
        self.memory[granule] = merged
        self.store_code(granule, ecc_code.encode_granule(merged, poison))

    def lose(self, granules):
        """A core reset leaves these granules undefined."""
        self.undefined |= set(granules)

    def image(self):
        """Final contents of every data granule written and every code half that covers one.

        Undefined granules, and their slots, are left out. A code half is then given with a slot mask.
        """
        result = {}
        halves = {}
        for granule in sorted(self.touched):
            address = code_half_address(self.code_base, granule)
            halves.setdefault(address, 0)
            if granule in self.undefined:
                continue
            result[granule] = (self.read(granule), FULL_STROBE)
            halves[address] |= 0xF << (4 * (granule & 7))
        for address, strobe in halves.items():
            if strobe:
                result[address] = (self.read(address), strobe)
        return result


class MergeModel:
    """Both NoC ports and the eight channels."""

    def __init__(self, code_base=CODE_BASE_RESET):
        self.channels = [ChannelModel(channel, code_base) for channel in range(CHANNELS)]
        self.parked = False
        self.parked_errors = 0
        self.responses = ([], [])

    def write(self, port, identifier, address, data, strobe, flips=0):
        channel, granule = split_noc_address(address)
        error = self.parked and channel in PARKED_CHANNELS
        if error:
            self.parked_errors += 1
        else:
            self.channels[channel].write(granule, data, strobe, flips)
        self.responses[port].append((identifier, int(error)))
        return error

    def image(self):
        result = {}
        for channel in self.channels:
            for address, value in channel.image().items():
                result[(channel.channel, address)] = value
        return result
