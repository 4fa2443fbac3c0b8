"""Transaction-level reference model of Laitila-VAS (Laitila-VAS interface)."""

import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent

KEY_BITS = 28
TILE_BITS = 7
RTAG_BITS = 29
ATTR_BITS = 256
WAYS = 4
BANKS = 4
ENTRIES = 16
TILES = 128
TAG_BITS = 21
ATTR_CREDITS = 8

FREE = "free"
IN_FLIGHT = "in flight"
SHADED = "shaded"

REG_ID = 0x0000
REG_STATUS = 0x0004
REG_SCRATCH = 0x0008
REG_REFS = 0x0010
REG_LAUNCHES = 0x0014
REG_PARKS = 0x0018
REG_STRAYS = 0x001C
REG_RETIRES = 0x0020
REG_TILE_BASE = 0x1000
ID_VALUE = 0x56415301

MASK32 = 0xFFFFFFFF


def package_int(name, path=ROOT / "rtl" / "vas_pkg.sv"):
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not match:
        raise ValueError("%s not found as a plain number in %s" % (name, path))
    return int(match.group(1))


def package_sets():
    return package_int("SLOTS") // WAYS


# bank hash

def mix_key(key):
    high = key >> 14
    return (high << 14) | ((key ^ high) & 0x3FFF)


def unmix_key(mixed):
    high = mixed >> 14
    return (high << 14) | ((mixed ^ high) & 0x3FFF)


def split_key(key, sets):
    mixed = mix_key(key)
    rest = mixed >> 2
    return mixed & 3, rest % sets, rest // sets


def join_key(bank, set_index, tag, sets):
    rest = tag * sets + set_index
    if not (0 <= set_index < sets and 0 <= bank < BANKS and 0 <= rest < 1 << (KEY_BITS - 2)):
        raise ValueError("no key for bank %d set %d tag %d" % (bank, set_index, tag))
    return unmix_key((rest << 2) | bank)


def max_tag(sets, set_index=0):
    return ((1 << (KEY_BITS - 2)) - 1 - set_index) // sets


# attribute function of the shader-core model
# each 32-bit word is the murmur3 finalizer of the key plus a word offset

def fmix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


def attributes(key):
    data = 0
    for word in range(ATTR_BITS // 32):
        data |= fmix32(key + word * 0x9E3779B9) << (32 * word)
    return data


def stray_data(tag):
    return attributes((1 << KEY_BITS) + tag) ^ ((1 << ATTR_BITS) - 1)


# tile sequences

def sequence_of(tile, pointer):
    gen = pointer >> 7
    if tile < (pointer & 0x7F):
        gen ^= 1
    return (gen << 7) | tile


def is_retired(sequence, pointer):
    return 1 <= (pointer - sequence) % 256 <= TILES


def age_order(sequence, pointer):
    """Orders sequences oldest first: the 128 retired ones, then the open ones."""
    return (sequence - pointer + TILES) % 256


def restamp(slot, sequence, pointer):
    """A hit or a park keeps the newest referencing tile; a retired sequence changes nothing."""
    if is_retired(sequence, pointer):
        return
    if slot.retired or age_order(sequence, pointer) >= age_order(slot.stamp, pointer):
        slot.stamp = sequence
        slot.retired = False


class Slot:
    def __init__(self):
        self.state = FREE
        self.key = None
        self.count = 0
        self.stamp = 0
        self.retired = False

    def allocatable(self):
        return self.state == FREE or (self.state == SHADED and self.count == 0 and self.retired)


class Entry:
    def __init__(self):
        self.active = False
        self.key = None
        self.slot = None
        self.quads = []


class Bank:
    def __init__(self, index, sets):
        self.index = index
        self.sets = sets
        self.slots = [[Slot() for _ in range(WAYS)] for _ in range(sets)]
        self.entries = [Entry() for _ in range(ENTRIES)]

    def find_entry(self, key):
        for number, entry in enumerate(self.entries):
            if entry.active and entry.key == key:
                return number
        return None

    def check(self, key, sequence, pointer, quad):
        """Cycle 4 of one reference: returns ('hit' | 'park' | 'miss', entry or None)."""
        _, set_index, _ = split_key(key, self.sets)
        ways = self.slots[set_index]
        number = self.find_entry(key)
        if number is not None:
            entry = self.entries[number]
            entry.quads.append(quad)
            if entry.slot is not None:
                ways[entry.slot[1]].count += 1
                restamp(ways[entry.slot[1]], sequence, pointer)
            return "park", number
        for slot in ways:
            if slot.state == SHADED and slot.key == key:
                restamp(slot, sequence, pointer)
                return "hit", None
        free = [number for number, entry in enumerate(self.entries) if not entry.active]
        if not free:
            raise RuntimeError("bank %d has no free pending entry; the bank would stall" % self.index)
        number = free[0]
        entry = self.entries[number]
        entry.active = True
        entry.key = key
        entry.quads = [quad]
        entry.slot = None
        for way, slot in enumerate(ways):
            if slot.allocatable():
                slot.state = IN_FLIGHT
                slot.key = key
                slot.count = 1
                slot.stamp = sequence
                slot.retired = is_retired(sequence, pointer)
                entry.slot = (set_index, way)
                break
        return "miss", number

    def write(self, number):
        """Attribute write and wake walk of one entry: returns the woken quads in order."""
        entry = self.entries[number]
        if not entry.active:
            return None
        if entry.slot is not None:
            slot = self.slots[entry.slot[0]][entry.slot[1]]
            slot.state = SHADED
            slot.count -= len(entry.quads)
        quads = entry.quads
        entry.active = False
        entry.quads = []
        return quads

    def retire(self, sequence):
        for ways in self.slots:
            for slot in ways:
                if slot.state != FREE and slot.stamp == sequence:
                    slot.retired = True

    def way_of(self, key):
        _, set_index, _ = split_key(key, self.sets)
        for way, slot in enumerate(self.slots[set_index]):
            if slot.state != FREE and slot.key == key:
                return way
        return None

    def active_entries(self):
        return sum(1 for entry in self.entries if entry.active)


class Block:
    """The block at transaction level, with each reference checked in bank order."""

    def __init__(self, sets=None):
        self.sets = sets if sets is not None else package_sets()
        self.reset()

    def reset(self):
        self.banks = [Bank(index, self.sets) for index in range(BANKS)]
        self.pointer = 0
        self.closed = set()
        self.records = {}
        self.refs = 0
        self.launches = 0
        self.parks = 0
        self.strays = 0
        self.retires = 0
        self.scratch = 0
        self.launched = []
        self.returns = []
        self.tile_credits = 0
        self.outcomes = []
        self.launch_count = {}

    # references and launches

    def reference(self, port, key, tile, rtag):
        bank, _, _ = split_key(key, self.sets)
        sequence = sequence_of(tile, self.pointer)
        self.refs += 1
        outcome, number = self.banks[bank].check(key, sequence, self.pointer, (port, rtag, key))
        if outcome == "hit":
            self.returns.append((port, rtag, attributes(key)))
        else:
            self.parks += 1
        if outcome == "miss":
            self.launches += 1
            self.launch_count[key] = self.launch_count.get(key, 0) + 1
            self.launched.append((key, (bank << 4) | number))
        self.outcomes.append((port, rtag, key, outcome))
        return outcome

    def attribute_return(self, sc_tag, data=None):
        bank = self.banks[sc_tag >> 4]
        key = bank.entries[sc_tag & 15].key if bank.entries[sc_tag & 15].active else None
        quads = bank.write(sc_tag & 15)
        if quads is None:
            self.strays += 1
            return []
        if data is None:
            data = attributes(key)
        for port, rtag, _ in quads:
            self.returns.append((port, rtag, data))
        return quads

    def release(self, key):
        for index, (launched_key, sc_tag) in enumerate(self.launched):
            if launched_key == key:
                del self.launched[index]
                return self.attribute_return(sc_tag)
        raise KeyError("no held launch for key %07x" % key)

    def held(self):
        return len(self.launched)

    # tiles

    def close(self, tile):
        if tile in self.closed:
            raise ValueError("tile %d closed twice" % tile)
        self.closed.add(tile)
        retired = []
        while (self.pointer & 0x7F) in self.closed:
            slot = self.pointer & 0x7F
            self.closed.discard(slot)
            self.records[slot] = (
                (self.refs % (1 << 22))
                | ((self.launches % (1 << 21)) << 22)
                | ((self.parks % (1 << 21)) << 43)
            )
            for bank in self.banks:
                bank.retire(self.pointer)
            retired.append(self.pointer)
            self.pointer = (self.pointer + 1) % 256
            self.retires += 1
            self.tile_credits += 1
        return retired

    # register port

    def status(self):
        return (self.pointer & 0xFF) | (0xF << 8)

    def read(self, address):
        address &= 0xFFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.status()
        if address == REG_SCRATCH:
            return self.scratch
        if address == REG_REFS:
            return self.refs & MASK32
        if address == REG_LAUNCHES:
            return self.launches & MASK32
        if address == REG_PARKS:
            return self.parks & MASK32
        if address == REG_STRAYS:
            return self.strays & MASK32
        if address == REG_RETIRES:
            return self.retires & MASK32
        if REG_TILE_BASE <= address < REG_TILE_BASE + 8 * TILES:
            slot = (address - REG_TILE_BASE) >> 3
            if slot not in self.records:
                return None
            record = self.records[slot]
            return (record >> 32) & MASK32 if address & 4 else record & MASK32
        return 0

    def write_register(self, address, data):
        address &= 0xFFFC
        if address == REG_SCRATCH:
            self.scratch = data & MASK32
        elif address == REG_STRAYS:
            self.strays = 0
