#!/usr/bin/env python3
# honeyeater-vtx case generator

import argparse
import dataclasses
import math
import random
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vtx_model as vm

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Standard configuration
D0_MIN = 0
PROMPT_CUT = 102
DUP_BAND = 16
CHI2_CUT = 9 * 256
Z_WINDOW = 32
SEED_VAR = 16384
MIN_TRACKS = 2

REGISTER_ADDRESS = {"d0_min": 0x010, "dup_band": 0x014, "chi2_cut": 0x018, "z_window": 0x01C,
                    "seed_var": 0x020, "min_tracks": 0x024, "cov_floor_k": 0x028}
STANDARD = {"d0_min": D0_MIN, "dup_band": DUP_BAND, "chi2_cut": CHI2_CUT, "z_window": Z_WINDOW,
            "seed_var": SEED_VAR, "min_tracks": MIN_TRACKS}
STABLE_COUNTERS = ["CRC_ERR", "CUT_DROP", "OVF_DROP", "HDR_ERR", "TRL_ERR", "QUAD_DROP"]


def say(text):
    print(text, flush=True)


# Geometry in mm and degrees

@dataclass
class Vertex:
    x: float
    y: float
    z: float


def phi_code(degrees):
    return round(degrees * 4096.0 / 360.0) % 4096


def phi_radians(code):
    return 2.0 * math.pi * code / 4096.0


def along(vertex, code):
    phi = phi_radians(code)
    return vertex.x * math.cos(phi) + vertex.y * math.sin(phi)


def inner(code):
    position = code & 0x3FF
    return DUP_BAND + 8 <= position < 1024 - DUP_BAND - 8


def measured_track(rng, vertex, code, sigma=None):
    if sigma is None:
        sigma = rng.uniform(0.015, 0.025)
    phi = phi_radians(code)
    d0 = -vertex.x * math.sin(phi) + vertex.y * math.cos(phi) + rng.gauss(0.0, sigma)
    z0 = vertex.z + rng.gauss(0.0, 0.1)
    return vm.LinkTrack(vm.clamp(round(d0 * 1024.0), -32768, 32767), vm.clamp(round(z0 * 32.0), -32768, 32767),
                        round(sigma * sigma * 65536.0), code, rng.getrandbits(52))


def prompt_track(rng):
    sigma = rng.uniform(0.015, 0.025)
    d0 = rng.gauss(0.0, sigma)
    return vm.LinkTrack(round(d0 * 1024.0), round(rng.uniform(-60.0, 60.0) * 32.0), round(sigma * sigma * 65536.0),
                        rng.randrange(4096), rng.getrandbits(52))


def displaced_vertex(rng, center, z, radius=(1.0, 3.0)):
    angle = math.radians(center + rng.choice((-90.0, 90.0)) + rng.uniform(-10.0, 10.0))
    distance = rng.uniform(*radius)
    return Vertex(distance * math.cos(angle), distance * math.sin(angle), z)


def vertex_tracks(rng, vertex, center, count, quadrant=None, spread=15.0):
    tracks = []
    for _ in range(100000):
        if len(tracks) == count:
            return tracks
        code = phi_code(center + rng.uniform(-spread, spread))
        if quadrant is not None and (code >> 10 != quadrant or not inner(code)):
            continue
        if abs(along(vertex, code)) > 1.2:
            continue
        tracks.append(measured_track(rng, vertex, code))
    raise ValueError(f"no track direction near {center:.1f} degrees passes close to the vertex")


def z_pool(rng, spacing=4.0, reach=60.0):
    values = [-reach + spacing * step for step in range(int(2 * reach / spacing) + 1)]
    rng.shuffle(values)
    return values


def quadrant_vertices(rng, quadrant, sizes, pool=None):
    pool = z_pool(rng) if pool is None else pool
    groups = []
    for size in sizes:
        center = quadrant * 90.0 + rng.uniform(22.0, 68.0)
        vertex = displaced_vertex(rng, center, pool.pop())
        groups.append(vertex_tracks(rng, vertex, center, size, quadrant))
    return groups


def lone_tracks(rng, quadrant, count, pool):
    tracks = []
    while len(tracks) < count:
        code = quadrant * 1024 + rng.randrange(DUP_BAND + 8, 1024 - DUP_BAND - 8)
        vertex = Vertex(rng.uniform(-4.0, 4.0), rng.uniform(-4.0, 4.0), pool.pop())
        tracks.append(measured_track(rng, vertex, code))
    return tracks


def open_vertices(rng, sizes, pool=None):
    pool = z_pool(rng) if pool is None else pool
    groups = []
    for size in sizes:
        center = rng.uniform(0.0, 360.0)
        vertex = displaced_vertex(rng, center, pool.pop())
        groups.append(vertex_tracks(rng, vertex, center, size))
    return groups


def random_sizes(rng, total, largest=5):
    sizes = []
    while sum(sizes) < total:
        sizes.append(min(rng.randint(1, largest), total - sum(sizes)))
    return sizes


def flatten(groups):
    return [track for group in groups for track in group]


def deal(rng, tracks, weights=(1, 1, 1, 1)):
    shuffled = list(tracks)
    rng.shuffle(shuffled)
    links = [[] for _ in range(vm.LINKS)]
    order = [link for link, weight in enumerate(weights) for _ in range(weight)]
    for position, track in enumerate(shuffled):
        links[order[position % len(order)]].append(track)
    return links


def standard_event(rng, per_quadrant=16, largest=5):
    tracks = []
    for quadrant in range(vm.QUADRANTS):
        tracks.extend(flatten(quadrant_vertices(rng, quadrant, random_sizes(rng, per_quadrant, largest))))
    return deal(rng, tracks)


def pair_event(rng):
    tracks = []
    for quadrant in range(vm.QUADRANTS):
        tracks.extend(flatten(quadrant_vertices(rng, quadrant, [2] * 8)))
    return deal(rng, tracks)


# File writers

def write_lines(path, words, digits, end_word=None):
    lines = [f"{word:0{digits}x}" for word in words]
    if end_word is not None:
        lines.append(f"{end_word:0{digits}x}")
    path.write_text("\n".join(lines) + "\n")


def write_tables(directory, sincos, recip):
    write_lines(directory / "sincos.hex", sincos, 8)
    write_lines(directory / "recip.hex", recip, 8)


def write_accesses(path, accesses):
    write_lines(path, [(address << 32) | (data & 0xFFFFFFFF) for address, data in accesses], 11, vm.END_ACCESS)


def fresh_directory(path):
    if path.exists():
        shutil.rmtree(path)
    path.mkdir(parents=True)
    return path


# Top-level cases

class TopCase:
    def __init__(self, name, seed, first, **registers):
        self.name = name
        self.rng = random.Random(seed)
        self.number = first
        self.written = dict(STANDARD)
        self.written.update(registers)
        self.sincos = vm.sincos_table()
        self.recip = vm.recip_table()
        self.streams = [[] for _ in range(vm.LINKS)]
        self.all_masks = False
        self.stable_only = False
        for link in range(vm.LINKS):
            self.streams[link].extend(vm.link_event(first - 1, []))

    def beats(self, link, beats, idle=0):
        for beat in beats:
            beat.idle = idle
        self.streams[link].extend(beats)

    def event(self, link_tracks, idle=0):
        number = self.number
        for link in range(vm.LINKS):
            self.beats(link, vm.link_event(number, link_tracks[link]), idle[link] if isinstance(idle, tuple) else idle)
        self.number = (number + 1) & vm.MASK16
        return number

    def accesses(self):
        writes = []
        for name in ("d0_min", "dup_band", "chi2_cut", "z_window", "seed_var", "min_tracks", "cov_floor_k"):
            if name in self.written:
                writes.append((REGISTER_ADDRESS[name], self.written[name]))
        writes.append((0x004, 1))
        return writes

    def build(self):
        directory = fresh_directory(CASES / "top" / self.name)
        registers = vm.Registers()
        for address, word in enumerate(self.sincos):
            assert registers.write(0x400 + 4 * address, word)
        for address, word in enumerate(self.recip):
            assert registers.write(0x800 + 4 * address, word)
        writes = self.accesses()
        for address, data in writes:
            assert registers.write(address, data), f"config write 0x{address:03x} refused"
        block = vm.Block(registers.config)
        closed = block.run(self.streams)
        registers.counters = block.counters

        # Expected beats, with every mask where a reset can empty parts
        lines = []
        variants = 0
        for event in closed:
            if self.all_masks:
                outputs = [vm.mask_alternative(event.number, event.parts, mask, registers.config) for mask in range(16)]
            else:
                outputs = [event.output]
            for output in outputs:
                variants += 1
                for data, last in output.beats:
                    lines.append(data | int(last) << 64 | output.mask << 68 | output.number << 72)
        write_lines(directory / "expect.hex", lines, 24, 1 << 95)

        # Registers read after the traffic
        reads = [(0x000, vm.ID_VALUE), (0x008, 1)]
        for address in (0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028):
            reads.append((address, registers.read(address)[0]))
        for name in vm.COUNTER_NAMES:
            if self.stable_only and name not in STABLE_COUNTERS:
                continue
            for index in range(vm.LINKS):
                value = block.counters.values[name][index]
                if self.stable_only:
                    assert value == 0, f"{self.name}: {name}[{index}] is {value} in a reset case"
                reads.append((vm.COUNTER_BASE[name] + 4 * index, value))
        if not self.stable_only:
            reads.append((0x0C0, block.counters.events))
        write_accesses(directory / "counters.hex", reads)

        write_accesses(directory / "config.hex", writes)
        write_tables(directory, self.sincos, self.recip)
        for link in range(vm.LINKS):
            words = [beat.data | int(beat.last) << 64 | (beat.idle & 0xFF) << 65 for beat in self.streams[link]]
            write_lines(directory / f"link{link}.hex", words, 20, 1 << 79)

        beats = [len(stream) for stream in self.streams]
        say(f"top/{self.name}: {len(closed)} events, {variants} expected variants, {len(lines)} expected beats, "
            f"link beats {beats}")
        for name in vm.COUNTER_NAMES:
            values = block.counters.values[name]
            if any(values):
                say(f"  {name} {values}")
        self.closed = closed
        self.config = registers.config
        return closed


def output_of(closed, number):
    for event in closed:
        if event.number == number:
            return event.output
    raise AssertionError(f"event 0x{number:04x} did not close")


def sent_tracks(output):
    return [candidate.slot.count for _, candidate in output.vertices]


def quadrant_trace(case, number, quadrant):
    event = next(event for event in case.closed if event.number == number)
    routed = vm.route_event(event.parts, case.config)
    trace = []
    vm.engine_event(routed.quadrants[quadrant], vm.engine_config(case.config), trace)
    return trace


def top_workload():
    case = TopCase("workload", 101, 0x0100)
    for _ in range(16):
        case.event(standard_event(case.rng))
    closed = case.build()
    for event in closed:
        assert not any(event.output.quad_drop), "workload must keep 16 tracks per quadrant"
    return case


def order_sensitive(case, number):
    event = next(event for event in case.closed if event.number == number)
    routed = vm.route_event(event.parts, case.config)
    configuration = vm.engine_config(case.config)
    for tracks in routed.quadrants:
        swapped = sorted(tracks, key=lambda track: (track.index, [2, 1, 0, 3][track.link]))
        strip = [(c.slot.x, c.slot.y, c.slot.cxx, c.slot.cxy, c.slot.cyy, c.slot.count)
                 for c in vm.engine_event(tracks, configuration)]
        strip_swapped = [(c.slot.x, c.slot.y, c.slot.cxx, c.slot.cxy, c.slot.cyy, c.slot.count)
                         for c in vm.engine_event(swapped, configuration)]
        if strip != strip_swapped:
            return True
    return False


def top_order():
    case = TopCase("order", 202, 0x0200)
    rng = case.rng

    # Targets: vertices spread over links 0 and 2 at equal indices
    targets = []
    for _ in range(4):
        links = [[] for _ in range(vm.LINKS)]
        for quadrant in range(vm.QUADRANTS):
            for group in quadrant_vertices(rng, quadrant, [3, 3, 2, 2]):
                for position, track in enumerate(group):
                    links[(0, 2, 1, 3)[position % 4]].append(track)
        targets.append(links)

    def history(heavy, light):
        tracks = flatten(open_vertices(rng, random_sizes(rng, 40, 4)))
        links = [[] for _ in range(vm.LINKS)]
        links[heavy] = tracks[:30]
        links[light] = tracks[30:31]
        links[1] = tracks[31:36]
        links[3] = tracks[36:]
        return links

    first_half = (0, 1, 3, 0)
    second_half = (3, 0, 0, 2)
    case.event(history(0, 2), first_half)
    first_numbers = [case.event(links, first_half) for links in targets]
    case.event(history(2, 0), second_half)
    second_numbers = [case.event(links, second_half) for links in targets]
    closed = case.build()

    for first, second in zip(first_numbers, second_numbers):
        one = output_of(closed, first).beats
        two = output_of(closed, second).beats
        assert one[:-1] == two[:-1] and one[-1][0] >> 16 == two[-1][0] >> 16, "repeated events must match"
    assert any(order_sensitive(case, number) for number in first_numbers), "targets must depend on the order"
    return case


def band_tracks(rng, vertex, codes):
    return [measured_track(rng, vertex, code) for code in codes]


def top_edges():
    case = TopCase("edges", 303, 0x0300)
    rng = case.rng

    # Seventeen candidates, one vertex found by engines 0 and 1
    pool = z_pool(rng)
    groups = []
    for quadrant, count in ((0, 4), (1, 4), (2, 4), (3, 3)):
        groups.extend(quadrant_vertices(rng, quadrant, [2] * count, pool))
    band = band_tracks(rng, Vertex(2.0, 0.1, pool.pop()), [1012, 1020, 1030])
    links = deal(rng, flatten(groups))
    for link, track in enumerate(band):
        links[link].insert(0, track)
    seventeen = case.event(links)

    # A, X and Y: the vertex only engine 1 holds
    vertex = Vertex(2.0 * math.cos(math.radians(10.0)), 2.0 * math.sin(math.radians(10.0)), 5.0)
    a, x, y = band_tracks(rng, vertex, [1014, phi_code(100.0), phi_code(110.0)])
    links = deal(rng, flatten(quadrant_vertices(rng, 2, [3, 2, 2]) + quadrant_vertices(rng, 3, [2, 2, 1])))
    for link, track in enumerate([a, x, y]):
        links[link].insert(0, track)
    axy = case.event(links)

    # First shared track: engine 0 holds T1 and T2, engine 1 holds T2 and T3
    t1, t2, t3 = band_tracks(rng, Vertex(2.0, 0.0, -7.0), [phi_code(80.0), 1016, phi_code(100.0)])
    links = deal(rng, flatten(quadrant_vertices(rng, 2, [2, 2]) + quadrant_vertices(rng, 3, [3])))
    for link, track in enumerate([t1, t2, t3]):
        links[link].insert(0, track)
    first_shared = case.event(links)

    # The copy with more tracks wins over the primary copy
    t1, t2, t3 = band_tracks(rng, Vertex(2.0, 0.0, 11.0), [1012, 1030, phi_code(100.0)])
    links = deal(rng, flatten(quadrant_vertices(rng, 3, [2, 2])))
    for link, track in enumerate([t1, t2, t3]):
        links[link].insert(0, track)
    better_copy = case.event(links)

    # Band across phi = 0
    wrap = band_tracks(rng, Vertex(0.0, 2.0, -15.0), [4090, 4, 9])
    links = deal(rng, flatten(quadrant_vertices(rng, 1, [2, 2])))
    for link, track in enumerate(wrap):
        links[link].insert(0, track)
    wrapped = case.event(links)

    # Two vertices in one band, and a pair at 270 degrees
    first = band_tracks(rng, Vertex(-0.1, 2.0, 20.0), [2040, 2045, 2050])
    second = band_tracks(rng, Vertex(0.1, -2.0, 30.0), [2036, 2055])
    third = band_tracks(rng, Vertex(-2.0, 0.0, -30.0), [3065, 3080])
    links = [[first[0], second[0]], [first[1], second[1]], [first[2], third[0]], [third[1]]]
    two_vertices = case.event(links)

    # Open events with tracks anywhere, bands included
    for _ in range(6):
        case.event(deal(rng, flatten(open_vertices(rng, random_sizes(rng, 36, 4)))))
    closed = case.build()

    output = output_of(closed, seventeen)
    assert len(output.vertices) == 16, "sixteen distinct vertices must be sent"
    identities = [c.slot.dup_id for _, c in output.vertices if c.slot.dup_valid]
    assert len(identities) == len(set(identities))
    assert sent_tracks(output)[0] == 3 and output.vertices[0][1].slot.primary == 1
    candidates = sum(len(vm.engine_event(tracks, vm.engine_config(case.config)))
                     for tracks in vm.route_event(closed[0].parts, case.config).quadrants)
    assert candidates == 17, f"the edge event must give 17 candidates, gave {candidates}"

    output = output_of(closed, axy)
    held = [(q, c) for q, c in output.vertices if q in (0, 1)]
    assert len(held) == 1 and held[0][0] == 1 and held[0][1].slot.primary == 0 and held[0][1].slot.count == 3
    assert held[0][1].slot.dup_id == a_identity(0, 0) and held[0][1].slot.dup_valid == 1

    output = output_of(closed, first_shared)
    shared = [(q, c) for q, c in output.vertices if c.slot.dup_valid and c.slot.dup_id == a_identity(1, 0)]
    assert len(shared) == 1 and shared[0][0] == 0 and shared[0][1].slot.primary == 1

    output = output_of(closed, better_copy)
    shared = [(q, c) for q, c in output.vertices if c.slot.dup_valid and c.slot.dup_id == a_identity(0, 0)]
    assert len(shared) == 1 and shared[0][0] == 1 and shared[0][1].slot.count == 3

    output = output_of(closed, wrapped)
    shared = [(q, c) for q, c in output.vertices if c.slot.dup_valid and c.slot.dup_id == a_identity(0, 0)]
    assert len(shared) == 1 and shared[0][0] == 3 and shared[0][1].slot.primary == 1

    output = output_of(closed, two_vertices)
    assert len(output.vertices) == 3, "two band vertices and the 270 degree pair must each be sent once"
    return case


def a_identity(link, index):
    return link << 6 | index


def tie_tracks(rng, heights, quadrant):
    tracks = []
    for position, height in enumerate(heights):
        code = quadrant * 1024 + 200 + 97 * position
        tracks.append(vm.LinkTrack(0, height, 26, code, rng.getrandbits(52)))
    return tracks


TIE_VARIANTS = {
    "replayed_lower": ([0, 48, 0, 24], ["seed", 0], ["seed", 1], ["update", 0], ["update", 0]),
    "replayed_higher": ([0, 48, 48, 24], ["seed", 0], ["seed", 1], ["update", 1], ["update", 0]),
    "same_lane": ([0, 96, 48, 48, 24], ["seed", 0], ["seed", 1], ["seed", 2], ["update", 2], ["update", 0]),
}


def fill_in_order(tracks):
    links = [[] for _ in range(vm.LINKS)]
    for position, track in enumerate(tracks):
        links[position % vm.LINKS].append(track)
    return links


def top_select():
    case = TopCase("select", 404, 0x0400, min_tracks=1)
    rng = case.rng
    ties = []

    # Equal chi-square with the replayed slot
    for layout in (("replayed_lower", "replayed_higher", "same_lane", None),
                   ("same_lane", "replayed_lower", None, "replayed_higher")):
        ordered = []
        for quadrant, variant in enumerate(layout):
            if variant is not None:
                ordered.extend(tie_tracks(rng, TIE_VARIANTS[variant][0], quadrant))
        links = fill_in_order(ordered)
        background = layout.index(None)
        for position, track in enumerate(flatten(quadrant_vertices(rng, background, [3, 2, 2, 1]))):
            links[position % vm.LINKS].append(track)
        ties.append((case.event(links), layout))

    # Consecutive events with vertices at the same place
    vertices = []
    pool = z_pool(rng)
    for _ in range(6):
        center = rng.uniform(22.0, 68.0)
        vertices.append((displaced_vertex(rng, center, pool.pop()), center))
    background = flatten(quadrant_vertices(rng, 1, [3, 2]) + quadrant_vertices(rng, 2, [2, 2]))
    same_place = []
    for repeat in range(2):
        firsts = [vertex_tracks(rng, vertex, center, 1, 0) for vertex, center in vertices]
        seconds = [vertex_tracks(rng, vertex, center, 1, 0) for vertex, center in vertices]
        if repeat == 0:
            ordered = flatten(firsts) + flatten(seconds)
        else:
            ordered = firsts[5] + flatten(firsts[:5]) + flatten(seconds[:5]) + seconds[5]
        links = fill_in_order(ordered)
        for position, track in enumerate(background):
            links[position % vm.LINKS].append(track)
        same_place.append(case.event(links))

    # Sixteen unrelated tracks per quadrant, twice
    unrelated = []
    for _ in range(2):
        tracks = []
        for quadrant in range(vm.QUADRANTS):
            tracks.extend(lone_tracks(rng, quadrant, 16, z_pool(rng, 3.0, 30.0)))
        unrelated.append(case.event(deal(rng, tracks)))

    # Ordinary events after them
    for _ in range(3):
        case.event(standard_event(rng, 12))

    # Fifteenth best candidates shared, then a copy pair in each list half
    stale_identity, copy_pair = stale_copy_events(case)
    closed = case.build()

    for number, layout in ties:
        for quadrant, variant in enumerate(layout):
            if variant is None:
                continue
            expected = [tuple(step) for step in TIE_VARIANTS[variant][1:]]
            trace = quadrant_trace(case, number, quadrant)
            assert trace == expected, f"tie {variant} in quadrant {quadrant} gave {trace}"

    first_trace = quadrant_trace(case, same_place[0], 0)
    second_trace = quadrant_trace(case, same_place[1], 0)
    assert first_trace[-1] == ("update", 5), f"the first event must end by updating slot 5, not {first_trace[-1]}"
    assert second_trace[0] == ("seed", 0)
    event = next(event for event in closed if event.number == same_place[0])
    tracks = vm.route_event(event.parts, case.config).quadrants[0]
    slots = final_slots(tracks, vm.engine_config(case.config))
    event = next(event for event in closed if event.number == same_place[1])
    following = vm.route_event(event.parts, case.config).quadrants[0][0]
    evaluation = vm.evaluate(following, slots[5], case.config.recip, case.config.z_window)
    assert evaluation.chi2 <= case.config.chi2_cut and evaluation.z_ok, "the next event's first track must fit slot 5"

    for number in unrelated:
        output = output_of(closed, number)
        assert len(output.vertices) == 0 and len(output.beats) == 1
        for quadrant in range(vm.QUADRANTS):
            assert all(step[0] == "seed" for step in quadrant_trace(case, number, quadrant))

    for number in stale_identity:
        output = output_of(closed, number)
        assert len(output.vertices) == 15, f"the shared-identity event must send 15 vertices, sent {len(output.vertices)}"
        assert all(c.slot.count == 3 and c.slot.primary == 1 and not c.slot.dup_valid for _, c in output.vertices[:14])
        last_quadrant, last = output.vertices[14]
        assert last_quadrant == 0 and last.slot.dup_valid and last.slot.dup_id == a_identity(0, 0)
    for number in copy_pair:
        output = output_of(closed, number)
        assert len(output.vertices) == 1, "the copy pair must give one vertex"
        assert output.vertices[0][0] == 0 and output.vertices[0][1].slot.count == 3
    return case


def band_copies(rng, z):
    # Engine 1 holds T1 and T2 as a primary pair, engine 0 all three as the
    # better copy, both with the identity of T1 (link 0, index 0)
    return band_tracks(rng, Vertex(2.0, 0.0, z), [1036, 1018, phi_code(80.0)])


def alone(links):
    config = vm.Config(dup_band=DUP_BAND, chi2_cut=CHI2_CUT, z_window=Z_WINDOW, seed_var=SEED_VAR)
    streams = [vm.link_event(0, []) + vm.link_event(1, links[link]) for link in range(vm.LINKS)]
    return vm.Block(config).run(streams)[0].output


def stale_copy_events(case):
    rng = case.rng

    # Fourteen primary triplets rank above the shared copy, once per list half
    stale = []
    while len(stale) < 2:
        pool = z_pool(rng)
        groups = []
        for quadrant, count in ((0, 4), (1, 4), (2, 3), (3, 3)):
            groups.extend(quadrant_vertices(rng, quadrant, [3] * count, pool))
        links = deal(rng, flatten(groups))
        for link, track in enumerate(band_copies(rng, pool.pop())):
            links[link].insert(0, track)

        # Draw again when a triplet splits or merges
        if [c.slot.count for _, c in alone(links).vertices] == [3] * 15:
            stale.append(case.event(links))

    # Engine 1's worse copy reaches the list first, and the better copy from
    # engine 0 must replace it
    pairs = []
    for z in (9.0, -13.0):
        links = [[] for _ in range(vm.LINKS)]
        for link, track in enumerate(band_copies(rng, z)):
            links[link].append(track)
        pairs.append(case.event(links))
    return stale, pairs


def final_slots(tracks, config):
    slots = [None] * vm.SLOTS
    for track in tracks:
        best = None
        for g, slot in enumerate(slots):
            if slot is None:
                continue
            evaluation = vm.evaluate(track, slot, config.recip, config.z_window)
            if evaluation.chi2 <= config.chi2_cut and evaluation.z_ok and (best is None or evaluation.chi2 < best[1].chi2):
                best = (g, evaluation)
        if best is None:
            g = slots.index(None)
            slots[g] = vm.seed(track, config.seed_var)
        else:
            slots[best[0]] = vm.update(slots[best[0]], track, best[1])
    return slots


def flip_bit(beat, bit):
    beat.data ^= 1 << bit


def top_errors():
    case = TopCase("errors", 505, 0x0500, d0_min=PROMPT_CUT)
    rng = case.rng

    def event_tracks(total=32):
        return deal(rng, flatten(open_vertices(rng, random_sizes(rng, total, 4))))

    def send(links, edit=None):
        number = case.number
        for link in range(vm.LINKS):
            beats = vm.link_event(number, links[link])
            if edit is not None:
                beats = edit(link, beats)
            case.beats(link, beats, 0)
        case.number = (number + 1) & vm.MASK16
        return number

    send(event_tracks())

    # Track CRC errors on link 1, one in the CRC and one in the data
    def bad_tracks(link, beats):
        if link == 1:
            flip_bit(beats[1 + 2 * 2 + 1], 60)
            flip_bit(beats[1 + 2 * 5], 7)
        return beats
    send(event_tracks(), bad_tracks)

    # Header with a bad CRC on link 2
    send(event_tracks(), lambda link, beats: (flip_bit(beats[0], 3), beats)[1] if link == 2 else beats)

    # Prompt tracks below D0_MIN on every link
    links = event_tracks()
    for link in range(vm.LINKS):
        for position in (0, 3, 6):
            links[link].insert(position, prompt_track(rng))
    send(links)

    # Trailer errors: CRC on link 0, event number on link 1, count on link 3
    def bad_trailers(link, beats):
        trailer = beats[-1]
        if link == 0:
            flip_bit(trailer, 50)
        if link == 1:
            payload = ((trailer.data & 0xFFFF) + 1) & 0xFFFF | (trailer.data & 0xFF0000)
            trailer.data = payload | vm.crc16(payload, 48) << 48
        if link == 3:
            payload = (trailer.data & vm.MASK48) + (1 << 16)
            trailer.data = payload | vm.crc16(payload, 48) << 48
        return beats
    send(event_tracks(), bad_trailers)

    # tlast on the second beat of link 2's fourth track
    def cut_track(link, beats):
        if link == 2:
            trailer = beats[-1]
            return beats[:1 + 2 * 3 + 1] + [trailer]
        return beats
    send(event_tracks(40), cut_track)

    # Link 0 over 64 kept tracks, with bad and prompt tracks that take no place
    links = [[] for _ in range(vm.LINKS)]
    links[0] = flatten(open_vertices(rng, random_sizes(rng, 72, 3), z_pool(rng, 1.5, 60.0)))
    for position in (10, 30, 50):
        links[0].insert(position, prompt_track(rng))
    links[1] = flatten(open_vertices(rng, [2, 2]))

    def bad_in_overflow(link, beats):
        if link == 0:
            for position in (5, 40, 74):
                flip_bit(beats[1 + 2 * position], 20)
        return beats
    overflow = send(links, bad_in_overflow)

    # Twenty tracks for quadrant 2
    groups = quadrant_vertices(rng, 2, [4, 4, 4, 4, 4]) + quadrant_vertices(rng, 0, [3, 2])
    quad_overflow = send(deal(rng, flatten(groups)))

    # A prompt track with a bad CRC counts as a CRC error only
    links = event_tracks()
    links[3].insert(1, prompt_track(rng))

    def bad_prompt(link, beats):
        if link == 3:
            flip_bit(beats[1 + 2 * 1 + 1], 62)
        return beats
    send(links, bad_prompt)

    send([[], [], [], []])
    send(event_tracks())
    closed = case.build()

    counters = case_counters(case)
    assert counters["CRC_ERR"] == [3, 2, 0, 1], counters["CRC_ERR"]
    assert counters["CUT_DROP"] == [6, 3, 3, 3], counters["CUT_DROP"]
    assert counters["HDR_ERR"] == [0, 0, 1, 0]
    assert counters["TRL_ERR"] == [1, 1, 1, 1]
    assert counters["OVF_DROP"] == [72 - 3 - 64, 0, 0, 0], counters["OVF_DROP"]
    assert output_of(closed, overflow).beats[-1][0] >> 28 & 1
    assert output_of(closed, quad_overflow).quad_drop == [0, 0, 4, 0]
    assert output_of(closed, quad_overflow).beats[-1][0] >> 28 & 1
    return case


def case_counters(case):
    block = vm.Block(case.config)
    block.run(case.streams)
    return block.counters.values


def top_align():
    first = 0xFFF8
    case = TopCase("align", 606, first)
    rng = case.rng
    events = [standard_event(rng, 6, 3) for _ in range(14)]
    number = [(first + step) & vm.MASK16 for step in range(14)]

    # Per-link event lists as sent
    plan = {link: list(range(14)) for link in range(vm.LINKS)}
    plan[1] = plan[1][1:]
    plan[2] = [step for step in plan[2] if step != 6]
    plan[2].insert(plan[2].index(11), 8)
    plan[3].insert(plan[3].index(8), 7)
    plan[3] = [step for step in plan[3] if step not in (11, 12)]

    for link in range(vm.LINKS):
        for position, step in enumerate(plan[link]):
            beats = vm.link_event(number[step], events[step][link])
            if link == 0 and step == 3:
                beats = beats[:-1]
            if link == 1 and step == 10:
                flip_bit(beats[0], 4)
            idle = 0
            for beat in beats:
                beat.idle = idle
            if link == 1 and position == 0:
                beats[0].idle = 255
            case.streams[link].extend(beats)
    closed = case.build()

    masks = {event.number: event.output.mask for event in closed}
    expected = {number[0]: 0b0010, number[4]: 0b0001, number[6]: 0b0100, number[10]: 0b0010,
                number[11]: 0b1000, number[12]: 0b1000}
    for step in range(14):
        assert masks.get(number[step]) == expected.get(number[step], 0), f"align event {step} mask"
    counters = case_counters(case)
    assert counters["EMPTY_PART"] == [1, 1, 1, 2]
    assert counters["DISCARD"] == [0, 0, 1, 1]
    assert counters["HDR_ERR"] == [0, 1, 0, 0]
    assert counters["TRL_ERR"] == [1, 0, 0, 0]
    return case


def top_full_rate():
    case = TopCase("full_rate", 707, 0x0600, d0_min=PROMPT_CUT)
    rng = case.rng
    for step in range(10):
        kind = step % 4
        links = [[] for _ in range(vm.LINKS)]
        if kind == 0:
            displaced = standard_event(rng)
        else:
            count = {1: 128, 2: 40, 3: 70}[kind]
            tracks = flatten(open_vertices(rng, random_sizes(rng, 4 * count, 5), [rng.uniform(-60.0, 60.0) for _ in range(4 * count)]))
            displaced = deal(rng, tracks)
        for link in range(vm.LINKS):
            tracks = displaced[link] + [prompt_track(rng) for _ in range(128 - len(displaced[link]))]
            rng.shuffle(tracks)
            links[link] = tracks
        case.event(links)
    case.build()
    return case


def top_backpressure():
    case = TopCase("backpressure", 808, 0x0700)
    rng = case.rng
    for _ in range(4):
        case.event(pair_event(rng))

    # Gap: empty events with long idle stretches
    for _ in range(3):
        number = case.number
        for link in range(vm.LINKS):
            beats = vm.link_event(number, [])
            beats[0].idle = 255
            beats[1].idle = 255
            case.streams[link].extend(beats)
        case.number = (number + 1) & vm.MASK16

    for _ in range(6):
        case.event(pair_event(rng))
    closed = case.build()
    assert all(len(event.output.vertices) in (0, 16) for event in closed)
    return case


def top_apb():
    case = TopCase("apb", 909, 0x0800, d0_min=0xFFFF0000, dup_band=0xABCD0010, chi2_cut=0x12340900,
                   z_window=0xFFFF0020, seed_var=0x00014000, min_tracks=0, cov_floor_k=5)
    case.recip = [word | ((address * 0x0101) ^ 0xA5A5) << 16 for address, word in enumerate(vm.recip_table())]
    for _ in range(4):
        case.event(standard_event(case.rng, 10))
    case.build()
    assert case.config.min_tracks == 2 and case.config.dup_band == 0x10
    return case


def reset_traffic(case, events=16):
    rng = case.rng
    for _ in range(events):
        tracks = []
        for quadrant in range(vm.QUADRANTS):
            tracks.extend(flatten(quadrant_vertices(rng, quadrant, random_sizes(rng, rng.randint(4, 10), 3))))
        case.event(deal(rng, tracks, (6, 3, 2, 1)))


def top_reset_core():
    case = TopCase("reset_core", 1001, 0x0900)
    case.all_masks = True
    case.stable_only = True
    reset_traffic(case)
    case.build()
    top_reset_core_seed()
    top_reset_core_relay()
    return case


def seeded_at_vertex(rng, quadrant, count, z):
    # The first track passes through the vertex, so that a seed without any
    # variance along the track still gathers the others
    center = quadrant * 90.0 + rng.uniform(22.0, 68.0)
    first = phi_code(center)
    phi = phi_radians(first)
    distance = rng.choice((-1.0, 1.0)) * rng.uniform(1.0, 3.0)
    vertex = Vertex(-distance * math.sin(phi), distance * math.cos(phi), z)
    return [measured_track(rng, vertex, first)] + vertex_tracks(rng, vertex, center, count - 1, quadrant)


def top_reset_core_seed():
    case = TopCase("reset_core/seed_default", 1004, 0x0980)
    del case.written["seed_var"]
    rng = case.rng
    for _ in range(4):
        pool = z_pool(rng)
        firsts = []
        others = []
        for quadrant in range(vm.QUADRANTS):
            for size in (3, 2, 2):
                tracks = seeded_at_vertex(rng, quadrant, size, pool.pop())
                firsts.append(tracks[0])
                others.extend(tracks[1:])
        rng.shuffle(others)
        case.event(fill_in_order(firsts + others))
    closed = case.build()
    assert case.config.seed_var == 0

    # Check that every quadrant drains and that each SEED_VAR bit shows there
    configuration = vm.engine_config(case.config)
    for event in closed:
        routed = vm.route_event(event.parts, case.config).quadrants
        for quadrant, tracks in enumerate(routed):
            reset_value = vm.engine_event(tracks, configuration)
            assert len(reset_value) >= 2, f"quadrant {quadrant} of event 0x{event.number:04x} gave too few candidates"
            for bit in range(4, 16):
                changed = dataclasses.replace(configuration, seed_var=1 << bit)
                assert vm.engine_event(tracks, changed) != reset_value, f"SEED_VAR bit {bit} hidden in quadrant {quadrant}"
    return case


RELAY_SWEEP = 24


def top_reset_core_relay():
    # One track for each engine, so that every engine gets trk_last with a
    # track and returns its credit a few cycles later. The bench asserts
    # rst_n a growing number of cycles after each such event's last
    # trailer. An empty event follows after a long gap, which the links
    # discard after the reset, and the last four events come out whole.
    case = TopCase("reset_core/relay", 1005, 0x09C0)
    case.all_masks = True
    case.stable_only = True
    rng = case.rng
    for _ in range(RELAY_SWEEP):
        links = [[] for _ in range(vm.LINKS)]
        for link in range(vm.LINKS):
            links[link] = lone_tracks(rng, link, 1, z_pool(rng))
        case.event(links)
        number = case.number
        for link in range(vm.LINKS):
            beats = vm.link_event(number, [])
            beats[0].idle = 255
            beats[1].idle = 0
            case.streams[link].extend(beats)
        case.number = (number + 1) & vm.MASK16
    reset_traffic(case, 4)
    closed = case.build()
    assert len(closed) == 2 * RELAY_SWEEP + 4
    for event in closed[:2 * RELAY_SWEEP]:
        assert len(event.output.vertices) == 0
    return case


def top_reset_apb():
    case = TopCase("reset_apb", 1002, 0x0A00)
    reset_traffic(case)
    case.build()
    return case


def top_reset_both():
    case = TopCase("reset_both", 1003, 0x0B00)
    case.all_masks = True
    case.stable_only = True
    reset_traffic(case)
    case.build()
    return case


# First event after rst_n. Link 0 ends its discard phase in cycle 1 and
# sends bad headers of n - 2 and n - 1 in cycles 2 and 4, and link 3's good
# header of n comes in one cycle around them. The links start together and
# send one beat a cycle, so a cycle here is that of the beat at the port.

FIRST_EVENT = 0x0C02


# Place each piece at its cycle, or straight after the one before
def placed(pieces):
    stream = []
    cycle = 0
    for start, beats in pieces:
        for position, beat in enumerate(beats):
            beat.idle = 0
            if position == 0 and start is not None:
                assert start > cycle, "beats must not overlap"
                beat.idle = start - cycle - 1
            cycle += beat.idle + 1
            stream.append(beat)
    return stream


def bad_header(number, last=False):
    beat = vm.header_beat(number)
    flip_bit(beat, 5)
    beat.last = last
    return beat


def lead_in(kind, rng):
    n = FIRST_EVENT
    if kind == "clean":
        # The tail of an event cut by the reset: two tracks and a trailer
        tracks = [prompt_track(rng), prompt_track(rng)]
        return [(1, vm.link_event(n - 3, tracks)[1:])]
    beats = [vm.trailer_beat(n - 3, 0), bad_header(n - 2), vm.trailer_beat(n - 2, 0)]
    if kind == "bad_tlast":
        beats.append(bad_header(n - 1, True))
    else:
        beats.extend([bad_header(n - 1), vm.trailer_beat(n - 1, 0)])
    return [(1, beats)]


FIRST_EVENT_CASES = {
    # name: (link 0's lead-in, its first good event, cycle of link 3's header)
    "two_before": ("bad", 0, 2),
    "one_before": ("bad", 0, 3),
    "same_cycle": ("bad", 0, 4),
    "one_after": ("bad", 0, 5),
    "two_after": ("bad", 0, 6),
    "tie_ahead": ("bad", 4, 6),
    "tie_clean": ("clean", 4, 6),
    "tie_tlast": ("bad_tlast", 4, 5),
}


def first_event_case(name, seed):
    kind, ahead, link3_cycle = FIRST_EVENT_CASES[name]
    case = TopCase(f"first_event/{name}", seed, FIRST_EVENT, chi2_cut=0xFFFF, z_window=10)
    rng = case.rng
    n = FIRST_EVENT

    # Four tracks of one vertex in quadrant 0, all at one z
    vertex = Vertex(1.5, -1.0, 12.0)
    tracks = [dataclasses.replace(track, z0=round(vertex.z * 32.0))
              for track in vertex_tracks(rng, vertex, 45.0, 4, 0)]

    # Links 1 to 3 send n onwards, and link 0 starts at n + ahead
    events = {link: [vm.link_event(n + step, []) for step in range(ahead)] for link in range(vm.LINKS)}
    for link in range(vm.LINKS):
        events[link].append(vm.link_event(n + ahead, [tracks[link]]))
        events[link].append(vm.link_event(n + ahead + 1, []))
    pieces = {
        0: lead_in(kind, rng) + [(None, flatten(events[0][ahead:]))],
        1: [(40, [vm.trailer_beat(n - 1, 0)])] + [(None, flatten(events[1]))],
        2: [(40, [vm.trailer_beat(n - 1, 0)])] + [(None, flatten(events[2]))],
        3: [(1, [vm.trailer_beat(n - 1, 0)]), (link3_cycle, flatten(events[3]))],
    }
    case.streams = [placed(pieces[link]) for link in range(vm.LINKS)]
    closed = case.build()
    return case, closed


def top_first_event():
    n = FIRST_EVENT

    # Outcomes by the receive rules: (first event, link flags of it,
    # tracks of its vertex, HDR_ERR of link 0, DISCARD of each link)
    rule = {
        "two_before": (n, 0b0001, 3, 2, [2, 0, 0, 0]),
        "one_before": (n, 0b0001, 3, 2, [1, 0, 0, 0]),
        "same_cycle": (n, 0b0001, 3, 2, [1, 0, 0, 0]),
        "one_after": (n, 0b0000, 4, 2, [0, 0, 0, 0]),
        "two_after": (n, 0b0000, 4, 2, [0, 0, 0, 0]),
        "tie_ahead": (n + 4, 0b0000, 4, 2, [0, 4, 4, 4]),
        "tie_clean": (n + 4, 0b0000, 4, 0, [0, 4, 4, 4]),
        "tie_tlast": (n + 4, 0b0000, 4, 2, [0, 4, 4, 4]),
    }
    for position, name in enumerate(FIRST_EVENT_CASES):
        case, closed = first_event_case(name, 1101 + position)
        number, flags, count, header_errors, discards = rule[name]
        first = closed[0].output
        assert first.number == number, f"{name}: first event 0x{first.number:04x}"
        assert first.beats[-1][0] >> 24 & 0xF == flags, f"{name}: link flags of the first event"
        assert sent_tracks(first) == [count], f"{name}: vertex of the first event {sent_tracks(first)}"
        counters = case_counters(case)
        assert counters["HDR_ERR"] == [header_errors, 0, 0, 0], f"{name}: HDR_ERR {counters['HDR_ERR']}"
        assert counters["DISCARD"] == discards, f"{name}: DISCARD {counters['DISCARD']}"
        assert counters["EMPTY_PART"] == [0, 0, 0, 0], f"{name}: EMPTY_PART {counters['EMPTY_PART']}"


# Engine cases

class EngineCase:
    def __init__(self, directory, seed, chi2_cut=CHI2_CUT, z_window=Z_WINDOW, seed_var=SEED_VAR, min_tracks=MIN_TRACKS,
                 recip=None):
        self.directory = directory
        self.rng = random.Random(seed)
        self.writes = [(0x100, chi2_cut), (0x101, z_window), (0x102, seed_var), (0x103, min_tracks)]
        self.recip = recip or vm.recip_table()
        self.sincos = vm.sincos_table()
        self.events = []
        self.readback = None

    def event(self, tracks, idle=0, gap=0):
        assert len(tracks) <= vm.QUADRANT_TRACKS
        self.events.append((tracks, idle, gap))
        return len(self.events) - 1

    def configuration(self):
        registers = vm.EngineRegisters()
        for address, word in enumerate(self.recip):
            registers.write(address, word)
        for address, data in self.writes:
            registers.write(address, data)
        return registers

    def build(self):
        directory = fresh_directory(CASES / "engine" / self.directory)
        registers = self.configuration()
        writes = [(address, word) for address, word in enumerate(self.recip)] + self.writes
        write_accesses(directory / "cfg.hex", writes)
        write_lines(directory / "recip.hex", self.recip, 8)

        track_lines = []
        candidate_lines = []
        results = []
        for tracks, idle, gap in self.events:
            for position, track in enumerate(tracks):
                wait = gap if position == 0 else (idle(position) if callable(idle) else idle)
                last = int(position == len(tracks) - 1)
                track_lines.append(track.word() | last << 138 | 1 << 139 | (wait & 0xFF) << 140)
            if not tracks:
                track_lines.append(1 << 138 | (gap & 0xFF) << 140)
            candidates = vm.engine_event(tracks, registers.config)
            results.append(candidates)
            candidate_lines.extend(candidate.word() for candidate in candidates)
            candidate_lines.append(1 << 117)
        write_lines(directory / "tracks.hex", track_lines, 38, 1 << 151)
        write_lines(directory / "cands.hex", candidate_lines, 32, 1 << 127)
        if self.readback is not None:
            write_accesses(directory / "readback.hex", [(address, registers.read(address)) for address in self.readback])
        counts = [len(candidates) for candidates in results]
        say(f"engine/{self.directory}: {len(self.events)} events, {len(track_lines)} track lines, "
            f"candidates per event {counts}")
        self.results = results
        self.config = registers.config
        return results


def to_engine(track, sincos, index=0, link=0, shared=0, primary=1):
    table_word = sincos[track.phi >> 4]
    return vm.engine_track(track.d0, track.z0, track.var_d0, vm.signed(table_word, 16), vm.signed(table_word >> 16, 16),
                           index=index, link=link, shared=shared, primary=primary)


def engine_list(tracks, sincos, shared=()):
    result = []
    for position, track in enumerate(tracks):
        result.append(to_engine(track, sincos, position // 4, position % 4, int(position in shared), 1))
    return result


def quadrant_event(rng, sincos, sizes, quadrant=None):
    quadrant = rng.randrange(4) if quadrant is None else quadrant
    tracks = flatten(quadrant_vertices(rng, quadrant, sizes))
    rng.shuffle(tracks)
    return engine_list(tracks, sincos)


def full_circle_pairs(rng, sincos, count):
    tracks = []
    pool = z_pool(rng)
    for _ in range(count):
        center = rng.uniform(0.0, 360.0)
        vertex = displaced_vertex(rng, center, pool.pop())
        tracks.extend(vertex_tracks(rng, vertex, center, 2, spread=20.0))
    return tracks


def engine_workload():
    case = EngineCase("workload", 2001)
    for _ in range(16):
        case.event(quadrant_event(case.rng, case.sincos, random_sizes(case.rng, 16, 5)))
    case.build()
    return case


def engine_seed():
    case = EngineCase("seed", 2002)
    rng = case.rng

    # Pairs in every direction, seeds with each flag setting
    for step in range(8):
        tracks = full_circle_pairs(rng, case.sincos, 8)
        words = []
        for position, track in enumerate(tracks):
            words.append(to_engine(track, case.sincos, position, step % 4, shared=(position + step) % 3 == 0,
                                   primary=(position + step) % 2))
        case.event(words)

    # Extreme values: full-scale d0, variances and z
    table = case.sincos
    for address in (0, 63, 64, 127, 128, 191, 192, 255):
        s = vm.signed(table[address], 16)
        c = vm.signed(table[address] >> 16, 16)
        words = []
        for d0, var_d0, z0 in ((-32768, 65535, -32768), (32767, 0, 32767), (1, 1, 0), (-1, 65535, 0)):
            first = vm.engine_track(d0, z0, var_d0, s, c, index=len(words), link=1, shared=1)
            second = vm.engine_track(d0, z0, var_d0, s, c, index=len(words) + 1, link=2)
            words.extend([first, second])
        case.event(words)
    case.build()
    return case


def tie_engine_tracks(variant, sincos, rng, quadrant=0):
    return engine_list(tie_tracks(rng, TIE_VARIANTS[variant][0], quadrant), sincos)


def engine_replay_tie():
    case = EngineCase("replay_tie", 2003)
    rng = case.rng
    expected = []
    for variant in TIE_VARIANTS:
        for quadrant in range(4):
            tracks = tie_engine_tracks(variant, case.sincos, rng, quadrant)
            expected.append((case.event(tracks), [tuple(step) for step in TIE_VARIANTS[variant][1:]]))

    # The replayed slot is a fresh seed, and the track after it joins it
    vertex = Vertex(-0.96, 1.15, 3.0)
    tracks = vertex_tracks(rng, vertex, 40.0, 4, 0)
    case.event(engine_list(tracks, case.sincos))

    # Ties later in the sweep, the replayed slot above and below the swept one
    late = []
    for heights, steps in (([0, 96, 192, 288, 240, 240, 264], [("update", 4), ("update", 3)]),
                           ([0, 96, 192, 240, 288, 240, 264], [("update", 3), ("update", 3)])):
        tracks = [vm.LinkTrack(0, height, 26, 200 + 61 * position, rng.getrandbits(52))
                  for position, height in enumerate(heights)]
        late.append((case.event(engine_list(tracks, case.sincos)), steps))
    case.build()

    for number, steps in expected:
        trace = []
        vm.engine_event(case.events[number][0], case.config, trace)
        assert trace == steps, f"replay tie event {number} gave {trace}"
    for number, steps in late:
        trace = []
        vm.engine_event(case.events[number][0], case.config, trace)
        assert trace[-2:] == steps, trace
    return case


def engine_context():
    case = EngineCase("context", 2004)
    rng = case.rng
    vertices = []
    pool = z_pool(rng)
    for _ in range(6):
        center = rng.uniform(22.0, 68.0)
        vertices.append((displaced_vertex(rng, center, pool.pop()), center))
    numbers = []
    for repeat in range(3):
        firsts = [vertex_tracks(rng, vertex, center, 1, 0) for vertex, center in vertices]
        seconds = [vertex_tracks(rng, vertex, center, 1, 0) for vertex, center in vertices]
        if repeat == 1:
            ordered = firsts[5] + flatten(firsts[:5]) + flatten(seconds[:5]) + seconds[5]
        else:
            ordered = flatten(firsts) + flatten(seconds)
        numbers.append(case.event(engine_list(ordered, case.sincos)))
        if repeat == 1:
            case.event([])
            numbers.append(case.event(engine_list(vertex_tracks(rng, vertices[5][0], vertices[5][1], 2, 0),
                                                  case.sincos)))
    for _ in range(3):
        case.event(quadrant_event(rng, case.sincos, random_sizes(rng, 16, 4), 0))
    case.build()

    # Event 3 is in the context of event 1, whose last update is still in
    # the bypass register, and its first track fits that state
    trace = []
    vm.engine_event(case.events[numbers[1]][0], case.config, trace)
    assert trace[-1] == ("update", 0), trace
    slots = final_slots(case.events[numbers[1]][0], case.config)
    following = case.events[numbers[2]][0][0]
    evaluation = vm.evaluate(following, slots[0], case.config.recip, case.config.z_window)
    assert evaluation.chi2 <= case.config.chi2_cut and evaluation.z_ok
    trace = []
    vm.engine_event(case.events[numbers[2]][0], case.config, trace)
    assert trace == [("seed", 0), ("update", 0)], trace

    trace = []
    slots = final_slots(case.events[numbers[0]][0], case.config)
    vm.engine_event(case.events[numbers[0]][0], case.config, trace)
    assert trace[-1] == ("update", 5)
    following = case.events[numbers[1]][0][0]
    evaluation = vm.evaluate(following, slots[5], case.config.recip, case.config.z_window)
    assert evaluation.chi2 <= case.config.chi2_cut and evaluation.z_ok
    return case


def engine_drain():
    case = EngineCase("drain", 2005, min_tracks=3)
    rng = case.rng
    for sizes in ([3, 3, 3, 3, 3, 1], [4, 3, 2, 2, 2, 2, 1], [2] * 8, [5, 5, 6], [16], [1] * 16, [3, 3, 3, 3, 4]):
        case.event(quadrant_event(rng, case.sincos, sizes))

    # Identity of the first shared track
    vertex = Vertex(1.0, -1.5, 8.0)
    tracks = vertex_tracks(rng, vertex, 30.0, 5, 0)
    for shared in ((), (0,), (2,), (1, 3), (4,)):
        case.event(engine_list(tracks, case.sincos, shared))
    case.build()
    identities = [[(c.slot.dup_valid, c.slot.dup_id) for c in result] for result in case.results[-5:]]
    assert identities == [[(0, 0)], [(1, 0)], [(1, 2 << 6)], [(1, 1 << 6)], [(1, 1)]], identities
    return case


def engine_credits():
    case = EngineCase("credits", 2006)
    rng = case.rng
    shapes = [16, 0, 1, 16, 0, 0, 5, 16, 1, 0, 16, 2, 16]
    for position, size in enumerate(shapes):
        if size == 0:
            case.event([], gap=position % 3)
        elif size == 1:
            case.event(quadrant_event(rng, case.sincos, [1]))
        else:
            case.event(quadrant_event(rng, case.sincos, random_sizes(rng, size, 4)), gap=(0, 0, 40)[position % 3])
    case.build()
    return case


def engine_config():
    recip = [word | ((address * 0x0101) ^ 0x5A5A) << 16 for address, word in enumerate(vm.recip_table())]
    case = EngineCase("config", 2007, chi2_cut=0xABCD0A00, z_window=0xFFFF0028, seed_var=0x00013000, min_tracks=0xE3,
                      recip=recip)
    case.writes.append((0x104, 7))
    case.readback = [0x000, 0x001, 0x07F, 0x080, 0x0FE, 0x0FF, 0x100, 0x101, 0x102, 0x103, 0x104, 0x105, 0x1FF, 0x3FF]
    case.readback += list(range(0x000, 0x100))
    for _ in range(4):
        case.event(quadrant_event(case.rng, case.sincos, random_sizes(case.rng, 12, 4)))
    case.build()
    assert case.config.min_tracks == 3 and case.config.chi2_cut == 0x0A00
    return case


def engine_reset():
    case = EngineCase("reset", 2008)
    for _ in range(10):
        case.event(quadrant_event(case.rng, case.sincos, random_sizes(case.rng, case.rng.randint(8, 16), 4)))
    case.build()
    return case


def stress_track(rng, position):
    angle = rng.uniform(0.0, 2.0 * math.pi)
    scale = rng.choice((16384.0, 16384.0, 23170.0, 32767.0))
    s = vm.clamp(round(scale * math.sin(angle)), -32768, 32767)
    c = vm.clamp(round(scale * math.cos(angle)), -32768, 32767)
    d0 = rng.choice((rng.randint(-32768, 32767), rng.randint(-2048, 2047), rng.randint(-64, 63)))
    var_d0 = rng.choice((rng.randint(0, 65535), rng.randint(0, 64), 65535, 0))
    z0 = rng.randint(-200, 200)
    return vm.engine_track(d0, z0, var_d0, s, c, index=position, link=rng.randrange(4),
                           shared=rng.randrange(2), primary=rng.randrange(2))


def engine_random(seed):
    rng = random.Random(3000 + seed)
    if seed == 1:
        case = EngineCase(f"random/seed{seed}", 3000 + seed)
    else:
        recip = [vm.clamp(word + rng.randint(-64, 64), 0, 0xFFFF) for word in vm.recip_table()]
        case = EngineCase(f"random/seed{seed}", 3000 + seed, chi2_cut=0x4000, z_window=0x100, seed_var=0xFFFF,
                          recip=recip)
    for step in range(24):
        size = case.rng.choice((0, 1, 4, 8, 12, 16, 16))
        if seed == 2 and step % 2:
            tracks = [stress_track(case.rng, position) for position in range(size)]
        else:
            tracks = quadrant_event(case.rng, case.sincos, random_sizes(case.rng, size, 5)) if size else []
        case.event(tracks, idle=lambda position, r=case.rng: r.choice((0, 0, 0, 1, 3)), gap=case.rng.choice((0, 0, 10)))
    case.build()
    return case


TOP_RUNS = {
    "workload": top_workload,
    "order": top_order,
    "edges": top_edges,
    "select": top_select,
    "errors": top_errors,
    "align": top_align,
    "full_rate": top_full_rate,
    "backpressure": top_backpressure,
    "apb": top_apb,
    "reset_core": top_reset_core,
    "reset_apb": top_reset_apb,
    "reset_both": top_reset_both,
    "first_event": top_first_event,
}

ENGINE_RUNS = {
    "workload": engine_workload,
    "seed": engine_seed,
    "replay_tie": engine_replay_tie,
    "context": engine_context,
    "drain": engine_drain,
    "credits": engine_credits,
    "config": engine_config,
    "reset": engine_reset,
    "random/seed1": lambda: engine_random(1),
    "random/seed2": lambda: engine_random(2),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write every case directory of tests/cases from the reference model. "
                                                 "The cases are deterministic, so a rerun gives the same files.")
    parser.add_argument("runs", nargs="*", help="run names such as top/edges or engine/drain, all when none is given")
    arguments = parser.parse_args(argv)
    selected = set(arguments.runs)
    for name, build in TOP_RUNS.items():
        if not selected or f"top/{name}" in selected:
            build()
    for name, build in ENGINE_RUNS.items():
        if not selected or f"engine/{name}" in selected:
            build()
    say("cases written under " + str(CASES.relative_to(ROOT)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
