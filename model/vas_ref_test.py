"""Self-test of the reference model: python3 model/vas_ref_test.py (or python3 -m pytest model/)."""

import pathlib
import random
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import vas_ref as ref  # noqa: E402
import vas_ref_vectors as vectors  # noqa: E402
from vas_ref_script import Script  # noqa: E402


def test_fold_is_invertible():
    rng = random.Random(1)
    keys = [0, 1, 0x3FFF, 0x4000, 0xFFFFFFF] + [rng.getrandbits(28) for _ in range(20000)]
    for key in keys:
        assert ref.unmix_key(ref.mix_key(key)) == key
        assert ref.mix_key(key) >> 14 == key >> 14


def test_tag_is_exact_for_every_allowed_size():
    rng = random.Random(2)
    for sets in range(48, 65):
        assert ref.max_tag(sets) < 1 << ref.TAG_BITS
        seen = {}
        for _ in range(3000):
            key = rng.getrandbits(28)
            bank, set_index, tag = ref.split_key(key, sets)
            assert 0 <= set_index < sets and 0 <= tag <= ref.max_tag(sets, set_index)
            assert ref.join_key(bank, set_index, tag, sets) == key
            assert seen.setdefault((bank, set_index, tag), key) == key
        # keys that differ only above the set bits share bank and set, never the tag
        for set_index in (0, sets // 2, sets - 1):
            top = ref.max_tag(sets, set_index)
            tags = [0, 1, 1 << 17, 1 << 18, 1 << 19, top - 1, top]
            keys = [ref.join_key(2, set_index, tag, sets) for tag in tags]
            assert len(set(keys)) == len(keys)
            for key, tag in zip(keys, tags):
                assert ref.split_key(key, sets) == (2, set_index, tag)
        try:
            ref.join_key(0, sets - 1, ref.max_tag(sets, sets - 1) + 1, sets)
        except ValueError:
            pass
        else:
            raise AssertionError("a tag above the key space was accepted at %d sets" % sets)


def test_attribute_function():
    assert ref.fmix32(0) == 0
    assert ref.fmix32(1) == 0x514E28B7
    assert ref.attributes(0) & 0xFFFFFFFFFFFFFFFF == 0x92CA2F0E00000000
    assert ref.attributes(0x1234567) >> 192 == 0x4CCFCC637375CEFF
    assert len({ref.attributes(key) for key in range(4096)}) == 4096


def test_sequences_across_the_wrap():
    assert ref.sequence_of(5, 0) == 5
    assert ref.sequence_of(3, 250) == 3
    assert ref.sequence_of(125, 250) == 0x80 | 125
    assert ref.sequence_of(122, 250) == 0x80 | 122
    assert ref.is_retired(249, 250) and not ref.is_retired(250, 250)
    assert ref.is_retired(122, 250) and not ref.is_retired(121, 250)


def test_two_ports_one_vertex_one_launch():
    block = ref.Block(64)
    key = ref.join_key(1, 7, 3, 64)
    assert block.reference(0, key, 0, 10) == "miss"
    assert block.reference(3, key, 0, 11) == "park"
    assert block.launches == 1 and block.parks == 2
    quads = block.release(key)
    assert [(port, rtag) for port, rtag, _ in quads] == [(0, 10), (3, 11)]
    assert block.reference(2, key, 0, 12) == "hit"
    assert block.returns[-1] == (2, 12, ref.attributes(key))


def test_eviction_rule():
    block = ref.Block(48)
    keys = [ref.join_key(0, 5, tag, 48) for tag in range(6)]
    for number, key in enumerate(keys[:4]):
        block.reference(0, key, 0, number)
        block.release(key)
    bank = block.banks[0]
    assert [bank.way_of(key) for key in keys[:4]] == [0, 1, 2, 3]
    # the tile is open, so nothing may be taken and the miss goes without a slot
    assert block.reference(1, keys[4], 0, 20) == "miss"
    assert bank.way_of(keys[4]) is None
    block.release(keys[4])
    block.close(0)
    # after the retire the lowest way is taken, unless a hit restamped it first
    block.reference(1, keys[0], 1, 21)
    block.reference(1, keys[5], 1, 22)
    assert bank.way_of(keys[5]) == 1 and bank.way_of(keys[1]) is None


def test_retire_while_parked_frees_the_slot():
    block = ref.Block(64)
    parked = ref.join_key(3, 9, 1, 64)
    block.reference(0, parked, 0, 1)
    block.reference(1, parked, 0, 2)
    block.close(0)
    slot = block.banks[3].slots[9][0]
    assert slot.retired and slot.count == 2 and not slot.allocatable()
    block.release(parked)
    assert slot.allocatable()
    newcomer = ref.join_key(3, 9, 2, 64)
    block.reference(0, newcomer, 1, 3)
    assert block.banks[3].way_of(newcomer) == 0


def test_registers_and_records():
    block = ref.Block(64)
    assert block.read(ref.REG_ID) == ref.ID_VALUE
    assert block.read(ref.REG_ID + 3) == ref.ID_VALUE
    assert block.read(0x0024) == 0 and block.read(0x1400) == 0
    assert block.read(ref.REG_TILE_BASE) is None
    block.attribute_return(0x2A)
    assert block.read(ref.REG_STRAYS) == 1
    block.write_register(ref.REG_STRAYS, 0x55)
    assert block.read(ref.REG_STRAYS) == 0
    block.write_register(ref.REG_SCRATCH + 2, 0x1234)
    assert block.read(ref.REG_SCRATCH) == 0x1234
    key = ref.join_key(0, 1, 1, 64)
    block.reference(0, key, 0, 1)
    block.release(key)
    block.reference(0, key, 0, 2)
    block.close(0)
    assert block.read(ref.REG_TILE_BASE) == 2 | (1 << 22)
    assert block.read(ref.REG_TILE_BASE + 4) == 1 << 11
    assert block.read(ref.REG_STATUS) == 0xF01


def test_full_pending_table_stalls_every_reference():
    script = Script("check", 64)
    tile = script.open_tile()
    script.hold()
    keys = [script.fresh(2) for _ in range(16)]
    script.group([(0, key, tile, number) for number, key in enumerate(keys)])
    assert script.block.banks[2].active_entries() == 16
    script.group([(1, keys[0], tile, 0), (1, script.fresh(2), tile, 1)])
    assert len(script.deferred) == 2 and script.block.parks == 16
    script.release(keys[3])
    assert script.deferred == [] and script.block.parks == 18


def test_vectors_are_current():
    sets = ref.package_sets()
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder)
        vectors.write_samples(path / "attr_samples.hex", sets)
        names = ["attr_samples.hex"]
        for build in (vectors.hazards, vectors.full, vectors.regs, vectors.set_sweep):
            script = build(sets)
            script.write_hex(path / ("%s.hex" % script.name), vectors.GENERATOR)
            names.append("%s.hex" % script.name)
        for name in names:
            fresh = (path / name).read_text()
            committed = (vectors.VECTORS / name).read_text()
            assert fresh == committed, "tb/vectors/%s is not what %s writes" % (name, vectors.GENERATOR)


def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, item in tests:
        try:
            item()
            print("pass  %s" % name)
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL  %s: %s" % (name, error))
    print("%d of %d model tests failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
