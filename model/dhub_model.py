#!/usr/bin/env python3

import heapq
import os
import random
import sys

# CHIP PARAMETERS
LINES = 4
TAGS = 8
LINK_PERIOD_NS = 20.0
PANEL_PERIOD_NS = 17.020
NOMINAL_INC = 0x80000000


# LINK CHECKS

def crc16_update(crc, value, bits):
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16_ccitt(words):
    crc = 0xFFFF
    for word in words:
        crc = crc16_update(crc, word & 0xFFFF, 16)
    return crc


def hdr_check(word0, word1_upper11):
    bits = ((word0 & 0xFFFF) << 11) | (word1_upper11 & 0x7FF)
    crc = 0x1F
    for position in range(26, -1, -1):
        feedback = ((crc >> 4) ^ (bits >> position)) & 1
        crc = (crc << 1) & 0x1F
        if feedback:
            crc ^= 0x05
    return crc


def header_words(vc, line, length, packet_type=0):
    word0 = ((vc & 3) << 14) | ((packet_type & 3) << 12) | (line & 0xFFF)
    upper = length & 0x7FF
    word1 = (upper << 5) | hdr_check(word0, upper)
    return word0, word1


def link_entry(ctl_first, word_first, ctl_second, word_second):
    return (ctl_first << 33) | ((word_first & 0xFFFF) << 17) | (ctl_second << 16) | (word_second & 0xFFFF)


IDLE_ENTRY = link_entry(0, 0, 0, 0)


def build_packet(vc, line, pixels):
    """Entries {ctl, first word, ctl, second word}, first word launched on the rising edge."""
    if len(pixels) % 2:
        raise ValueError("payload length must be even")
    word0, word1 = header_words(vc, line, len(pixels))
    entries = [link_entry(1, word0, 1, word1)]
    for index in range(0, len(pixels), 2):
        entries.append(link_entry(1, pixels[index], 1, pixels[index + 1]))
    crc = crc16_ccitt([word0, word1] + list(pixels))
    entries.append(link_entry(1, crc, 1, 0x0000))
    entries.append(IDLE_ENTRY)
    return entries


# RING PLACEMENT

POSITION_MODULUS = 1 << 24


def ring_modulus(lines=LINES):
    return 2 * lines * 512


def next_frame_base(frame_base, v_active, wpl, lines=LINES):
    return (frame_base + v_active * wpl) % POSITION_MODULUS


def line_position(frame_base, line, wpl, lines=LINES):
    start = (frame_base + line * wpl) % POSITION_MODULUS
    end = (start + wpl) % POSITION_MODULUS
    return start, end


def ring_address(position, lines=LINES):
    return position % (lines * 512)


def space_ok(start, reader, wpl, lines=LINES):
    distance = (start - reader) % POSITION_MODULUS
    return distance + wpl <= lines * 512


# FILL LOOP

def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def loop_step(fill, ref, kp, ki, nominal, integrator, i_limit, inc_min, inc_max, hold, freeze, increment=None):
    """One PI update. Returns (integrator, increment); the increment uses the updated integrator."""
    if freeze:
        return integrator, increment if increment is not None else nominal
    error = fill - ref
    proportional = kp * error
    if not hold:
        integrator = clamp(integrator + ki * error, -i_limit, i_limit)
    total = nominal + proportional + integrator
    return integrator, clamp(total, inc_min, inc_max)


def fill_level(newest_end, reader, lines=LINES):
    fill = (newest_end - reader) % ring_modulus(lines)
    return 0 if fill > lines * 512 else fill


class LoopControl:
    """Freeze and reference of one fill loop, one call per event."""

    def __init__(self):
        self.frozen = True
        self.vsync_seen = False
        self.ref = 0

    def vsync(self):
        self.frozen = True
        self.vsync_seen = True

    def last_line_commit(self):
        self.frozen = True
        self.vsync_seen = False

    def sample(self, good, fill):
        """Returns True when this sample makes an update."""
        if not self.frozen:
            return True
        if self.vsync_seen and good:
            self.ref = fill
            self.frozen = False
            self.vsync_seen = False
        return False


# REGISTER FILE

RELEASE_1_0 = 1
RELEASE_1_1 = 2

# (k, name, mask, reset value) of the settings registers that a panel takes only under PANEL_RESET
SETTINGS = [
    (0, "H_ACTIVE", 0x7FF, 800),
    (1, "H_BLANK", 0xFFF, 160),
    (2, "V_ACTIVE", 0xFFF, 480),
    (3, "V_BLANK", 0xFFF, 20),
    (4, "NOMINAL_INC", 0xFFFFFFFF, NOMINAL_INC),
    (5, "KP", 0xFFFF, 0),
    (6, "KI", 0xFFFF, 0),
    (7, "I_LIMIT", 0x7FFFFFFF, 0x01000000),
    (8, "INC_MIN", 0xFFFFFFFF, 0x40000000),
    (9, "INC_MAX", 0xFFFFFFFF, 0xFFFFFFFF),
]
INCREMENT, FILL = 10, 11
COUNTERS = range(12, 16)

CONTROL = 0x01
FRAMELOCK_STATUS = 0x06


def design_id(revision, lines=LINES):
    return 0x44480000 | (revision << 8) | lines


def panel_address(panel, k):
    return 0x10 + 0x10 * panel + k


class RegisterFile:
    """Panel settings, counters and FRAMELOCK_STATUS, one clk cycle per step.

    Revision 2 is the register behaviour of releases 1.1 and 2.0 (the default). Revision 1 is
    release 1.0, which takes every settings write and has no CONFIG_REFUSED flags.
    """

    def __init__(self, revision=2):
        self.revision = revision
        self.reset()

    def reset(self):
        self.link_reset = 1
        self.panel_reset = [1, 1, 1]
        self.settings = [{k: value for k, _, _, value in SETTINGS} for _ in range(3)]
        self.counters = [[0] * 4 for _ in range(3)]
        self.skew_fault = 0
        self.config_refused = 0
        self.last_set = 0

    def effective_panel_reset(self, panel, mbist_busy=False):
        return bool(self.panel_reset[panel] or mbist_busy)

    def read(self, address, increment=None, fill=0):
        if address == 0x00:
            return design_id(self.revision)
        if address == CONTROL:
            return sum(bit << (1 + panel) for panel, bit in enumerate(self.panel_reset)) | self.link_reset
        if address == FRAMELOCK_STATUS:
            return (self.last_set << 16) | (self.config_refused << 4) | self.skew_fault
        panel, k = (address >> 4) - 1, address & 0xF
        if not 0 <= panel < 3:
            return 0
        if k in self.settings[panel]:
            return self.settings[panel][k]
        if k == INCREMENT:
            return self.settings[panel][4] if increment is None else increment
        if k == FILL:
            return fill
        return self.counters[panel][k - 12]

    def step(self, write=None, skew_fault=0, last_set=None, events=None):
        """One cycle: at most one SPI write (address, data), the hardware sets and counter events.

        A settings write is judged by CONTROL as it reads in this cycle, so a CONTROL write counts
        from the next cycle on. A hardware set wins over a W1C clear in the same cycle, and a
        counter write wins over an increment.
        """
        refused_set = 0
        refused_clear = 0
        skew_clear = 0
        cleared = set()
        control = None
        if write is not None:
            address, data = write
            panel, k = (address >> 4) - 1, address & 0xF
            if address == CONTROL:
                control = (data & 1, [(data >> 1) & 1, (data >> 2) & 1, (data >> 3) & 1])
            elif address == FRAMELOCK_STATUS:
                skew_clear = data & 0x7
                if self.revision >= RELEASE_1_1:
                    refused_clear = (data >> 4) & 0x7
            elif 0 <= panel < 3 and k in self.settings[panel]:
                if self.revision >= RELEASE_1_1 and not self.panel_reset[panel]:
                    refused_set = 1 << panel
                else:
                    self.settings[panel][k] = data & SETTINGS[k][2]
            elif 0 <= panel < 3 and k in COUNTERS:
                cleared.add((panel, k - 12))

        for panel in range(3):
            for index in range(4):
                if (panel, index) in cleared:
                    self.counters[panel][index] = 0
                elif events and events.get((panel, index)) and self.counters[panel][index] != 0xFFFF:
                    self.counters[panel][index] += 1
        self.skew_fault = (self.skew_fault & ~skew_clear) | skew_fault
        self.config_refused = (self.config_refused & ~refused_clear) | refused_set
        if last_set is not None:
            self.last_set = last_set
        if control is not None:
            self.link_reset, self.panel_reset = control
        return refused_set


# SKEW SIMULATION

def per_panel(value):
    return list(value) if isinstance(value, (list, tuple)) else [value] * 3


def link_schedule(starts, line_period, v_active, frame_lines, frames, wpl, silent=None):
    """Header and commit times of every packet on one link, served round robin over the ready VCs.
    v_active may differ by VC."""
    slot = (wpl + 3) * LINK_PERIOD_NS
    silent = silent or {}
    v_active = per_panel(v_active)
    queues = []
    for vc, start in enumerate(starts):
        sent = min(frames, silent.get(vc, frames))
        queues.append([(start + (frame * frame_lines + line) * line_period, frame, line)
                       for frame in range(sent) for line in range(v_active[vc])])

    schedule = []
    link_free = 0.0
    last_vc = 2
    while any(queues):
        now = max(link_free, min(queue[0][0] for queue in queues if queue))
        for step in range(1, 4):
            vc = (last_vc + step) % 3
            if queues[vc] and queues[vc][0][0] <= now:
                break
        ready, frame, line = queues[vc].pop(0)
        schedule.append((now, vc, frame, line, now + slot))
        link_free = now + slot
        last_vc = vc
    return schedule


def new_bank():
    return {
        "frame_base": 0, "frame_id": 0, "tag_offset": 0, "last_line": 0, "started": False,
        "joined": False, "tags": [None] * TAGS, "newest_end": 0,
        "vsync_time": None, "base": 0, "read_id": 0, "read_offset": 0, "line_good": {},
        "consumed": False, "stale": False, "sequence": 0, "output_lines": 0,
        "dropped": 0, "black": 0, "restarts": 0, "stale_frames": 0,
        "peak": 0, "need": 0, "loop": LoopControl(), "band": 0,
        "source_frame": -1, "read_frame": -1, "shown": set(),
    }


def reader_position(bank, now, timing, lines):
    if bank["vsync_time"] is None:
        return 0
    if bank["stale"]:
        return bank["base"]
    modulus = POSITION_MODULUS
    wpl = timing["wpl"]
    offset = now - bank["vsync_time"] - timing["first"]
    if offset < 0:
        return bank["base"]
    line = int(offset // timing["line_time"])
    if line >= timing["v_active"]:
        return (bank["base"] + timing["v_active"] * wpl) % modulus
    ticks = int((offset - line * timing["line_time"]) // timing["tick"])
    if ticks >= timing["h_active"]:
        fetched = wpl
    elif bank["line_good"].get(line, False):
        fetched = min(wpl, 4 + (ticks + 1) // 2)
    else:
        fetched = 0
    return (bank["base"] + line * wpl + fetched) % modulus


def simulate_skew(lead, skew_lines, lines=LINES, h_active=800, h_blank=160, v_active=480, v_blank=20,
                  source_blank=22, frames=3, leading_blank=True, source_line_ns=None, silent=None,
                  starts=None, frame_lines=None, resets=()):
    """Three sources on one link, the leading one skew_lines ahead, the increment held at nominal.
    silent maps a VC to the first frame that it does not send. v_active and v_blank may be given per
    panel, starts (source start of each VC in line periods) replaces lead and skew_lines, and resets
    lists (time in line periods, panel, 1 to set PANEL_RESET or 0 to clear it)."""
    tick = PANEL_PERIOD_NS * (1 << 32) / NOMINAL_INC
    porch_ticks = h_active + h_blank if leading_blank else 0
    v_actives = per_panel(v_active)
    v_blanks = per_panel(v_blank)
    line_time = (h_active + h_blank) * tick
    timings = [{
        "wpl": h_active // 2, "tick": tick, "line_time": line_time,
        "h_active": h_active, "v_active": v_actives[vc], "first": (1 + porch_ticks) * tick,
    } for vc in range(3)]
    wpl = h_active // 2
    modulus = POSITION_MODULUS
    line_period = source_line_ns or line_time
    lagging = 2 if lead == 0 else 0
    if starts is None:
        starts = [skew_lines / 2] * 3
        starts[lead] = 0.0
        starts[lagging] = skew_lines
    frame_lines = frame_lines or v_actives[0] + source_blank
    schedule = link_schedule([start * line_period for start in starts], line_period, v_actives, frame_lines,
                             frames, wpl, silent)

    banks = [new_bank() for _ in range(3)]
    events = []
    for header, vc, frame, line, commit in schedule:
        heapq.heappush(events, (header, 1, vc, "header", (frame, line)))
        heapq.heappush(events, (commit, 0, vc, "commit", line))
    for at, vc, asserted in resets:
        heapq.heappush(events, (at * line_period, 1, vc, "reset", asserted))

    live = {0, 1, 2}
    round_active = False
    round_set = set()
    round_serial = 0
    signalled = set()
    ignore = set()
    faults = set()
    vsyncs = []
    open_line = [None, None, None]

    def fire_vsync(now):
        nonlocal round_active
        round_active = False
        vsyncs.append(now)
        for index, bank in enumerate(banks):
            if index not in live:
                continue
            timing = timings[index]
            if bank["vsync_time"] is not None:
                active_start = bank["vsync_time"] + timing["first"]
                if active_start <= now < active_start + timing["v_active"] * line_time:
                    bank["restarts"] += 1
            repeat = bank["consumed"] and bank["frame_id"] == bank["read_id"]
            if repeat:
                bank["base"] = reader_position(bank, now, timing, lines)
                bank["stale_frames"] += 1
            else:
                bank["base"] = bank["frame_base"]
            bank["stale"] = repeat
            bank["consumed"] = repeat
            bank["sequence"] += 1
            bank["vsync_time"] = now
            bank["read_id"] = bank["frame_id"]
            bank["read_frame"] = bank["source_frame"]
            bank["read_offset"] = bank["tag_offset"]
            bank["line_good"] = {}
            bank["loop"].vsync()
            for line in range(timing["v_active"]):
                heapq.heappush(events, (now + timing["first"] + line * line_time, 2, index,
                                        "show", (bank["sequence"], line)))

    def time_out(now):
        missing = round_set - signalled
        faults.update(missing)
        ignore.update(missing)
        fire_vsync(now)

    def frame_start(vc, line, now):
        nonlocal round_active, round_serial, round_set
        bank = banks[vc]
        first = not bank["joined"]
        bank["joined"] = True
        if line >= lines or (first and line != 0):
            return
        if vc in ignore:
            ignore.discard(vc)
            return
        if not round_active:
            round_active = True
            round_serial += 1
            round_set = set(live)
            ignore.clear()
            signalled.clear()
        if vc not in round_set or vc in signalled:
            return
        # A frame of LINES lines or fewer sends no line LINES, so the round also ends once a started
        # panel of the set with such frames has counted LINES line times since its own frame start,
        # or V_ACTIVE + V_BLANK where that is fewer.
        if v_actives[vc] <= lines:
            timer_lines = min(lines, v_actives[vc] + v_blanks[vc])
            heapq.heappush(events, (now + timer_lines * line_time, 1, vc, "timer", round_serial))
        signalled.add(vc)
        if signalled == round_set:
            fire_vsync(now)

    def panel_reset(vc, asserted, now):
        nonlocal round_active
        if not asserted:
            live.add(vc)
            return
        live.discard(vc)
        kept = banks[vc]
        banks[vc] = new_bank()
        for name in ("dropped", "black", "restarts", "stale_frames", "shown"):
            banks[vc][name] = kept[name]
        banks[vc]["sequence"] = kept["sequence"] + 1
        open_line[vc] = None
        ignore.discard(vc)
        if round_active and vc in round_set:
            round_set.discard(vc)
            signalled.discard(vc)
            if not round_set:
                round_active = False
            elif signalled == round_set:
                fire_vsync(now)

    while events:
        now, _, vc, kind, data = heapq.heappop(events)
        bank = banks[vc]
        timing = timings[vc]

        if kind == "reset":
            panel_reset(vc, data, now)

        elif kind == "header":
            frame, line = data
            if vc not in live:
                continue
            if round_active and vc in signalled and line >= lines:
                time_out(now)
            if not bank["started"] or line == 0 or line < bank["last_line"]:
                if bank["started"]:
                    bank["frame_base"] = next_frame_base(bank["frame_base"], v_actives[vc], wpl, lines)
                    bank["frame_id"] = (bank["frame_id"] + 1) % 4
                    bank["tag_offset"] = (bank["tag_offset"] + v_actives[vc]) % TAGS
                bank["started"] = True
                bank["source_frame"] = frame
                # The tags of the frame four back carry the new frame_id.
                bank["tags"] = [None if tag and tag[1] == bank["frame_id"] else tag for tag in bank["tags"]]
                frame_start(vc, line, now)
            bank["last_line"] = line
            start, end = line_position(bank["frame_base"], line, wpl, lines)
            reader = reader_position(bank, now, timing, lines)
            slot = (line + bank["tag_offset"]) % TAGS
            if space_ok(start, reader, wpl, lines):
                bank["need"] = max(bank["need"], (start - reader) % modulus + wpl)
                bank["tags"][slot] = None
                open_line[vc] = (line, end, bank["frame_id"], slot)
            else:
                bank["dropped"] += 1
                open_line[vc] = None

        elif kind == "commit":
            if open_line[vc] is None:
                continue
            line, end, frame_id, slot = open_line[vc]
            open_line[vc] = None
            bank["tags"][slot] = (line, frame_id)
            bank["newest_end"] = end
            reader = reader_position(bank, now, timing, lines)
            bank["peak"] = max(bank["peak"], (end - reader) % modulus)
            if line == v_actives[vc] - 1:
                bank["loop"].last_line_commit()

        elif kind == "timer":
            if round_active and data == round_serial and vc in round_set and vc in signalled:
                time_out(now)

        elif kind == "show":
            sequence, line = data
            if sequence != bank["sequence"]:
                continue
            tag = bank["tags"][(line + bank["read_offset"]) % TAGS]
            good = tag == (line, bank["read_id"]) and not bank["stale"]
            bank["consumed"] = True
            bank["line_good"][line] = good
            bank["output_lines"] += 1
            if good:
                bank["shown"].add((bank["read_frame"], line))
            else:
                bank["black"] += 1
            # The sample comes before the line's first word is fetched.
            reader = bank["base"] if bank["stale"] else (bank["base"] + line * wpl) % modulus
            fill = fill_level(bank["newest_end"], reader, lines)
            if bank["loop"].sample(good, fill):
                bank["band"] = max(bank["band"], abs(fill - bank["loop"].ref))

    return {"banks": banks, "faults": sorted(faults), "vsyncs": len(vsyncs), "wpl": wpl, "lead": lead,
            "lagging": lagging}


def skew_table(cases, leading_blank):
    names = "ABC"
    print("%-6s %-5s %-7s %-5s %-8s %-5s %-5s %-5s %-14s %-14s %s" % (
        "LINES", "ring", "pixels", "skew", "leading", "peak", "need", "band", "dropped A/B/C", "black A/B/C",
        "skew fault"))
    for lines, h_active, skew in cases:
        for lead in (0, 2):
            result = simulate_skew(lead, skew, lines=lines, h_active=h_active, leading_blank=leading_blank)
            leader = result["banks"][lead]
            band = max(bank["band"] for bank in result["banks"])
            dropped = "/".join(str(bank["dropped"]) for bank in result["banks"])
            black = "/".join(str(bank["black"]) for bank in result["banks"])
            faults = "".join(names[vc] for vc in result["faults"]) or "none"
            print("%-6d %-5d %-7d %-5d %-8s %-5d %-5d %-5d %-14s %-14s %s" % (
                lines, lines * 512, h_active, skew, names[lead], leader["peak"], leader["need"], band,
                dropped, black, faults))


def skew_report():
    print("skew runs: 480 active lines, 3 source frames, increment held at NOMINAL_INC")
    print("line 0 one line (H_ACTIVE + H_BLANK ticks) after vsync")
    skew_table([(4, 800, 0), (4, 800, 3), (3, 800, 2), (4, 800, 4), (4, 800, 5), (3, 800, 3),
                (4, 1024, 3), (4, 1024, 4)], True)
    print("line 0 at the first tick after vsync")
    skew_table([(4, 800, 0), (4, 800, 3)], False)


# TEST VECTORS

GENERATED = "generated by model/dhub_model.py, do not edit"


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("// %s\n" % GENERATED)
        for line in lines:
            handle.write(line + "\n")


def crc_vectors(rng):
    lines = []
    patterns = [[0x0000] * 16, [0xFFFF] * 16, [1 << (index % 16) for index in range(16)]]
    for vector in range(64):
        if vector < len(patterns):
            words = patterns[vector]
        else:
            words = [rng.getrandbits(16) for _ in range(16)]
        lines.extend("%04x" % word for word in words)
        lines.append("%04x" % crc16_ccitt(words))
    return lines


def header_vectors(rng):
    lines = []
    fixed = [(0x0000, 0x000), (0xFFFF, 0x7FF), (0x0000 | 7, 800), (0x4000 | 479, 800), (0x8000 | 3, 1024)]
    for vector in range(256):
        if vector < len(fixed):
            word0, upper = fixed[vector]
        else:
            word0, upper = rng.getrandbits(16), rng.getrandbits(11)
        word1 = (upper << 5) | hdr_check(word0, upper)
        lines.append("%04x%04x" % (word0, word1))
    return lines


def loop_vector(fill, ref, kp, ki, nominal, integrator, i_limit, inc_min, inc_max, hold):
    i_next, inc_next = loop_step(fill, ref, kp, ki, nominal, integrator, i_limit, inc_min, inc_max, hold, False)
    return "%03x%03x%04x%04x%08x%08x%08x%08x%08x%01x%08x%08x" % (
        fill, ref, kp, ki, nominal, integrator & 0xFFFFFFFF, i_limit, inc_min, inc_max,
        int(hold), i_next & 0xFFFFFFFF, inc_next)


def loop_vectors(rng):
    lines = []
    full = 0x7FFFFFFF

    # wrap cases: the unclamped sums leave 32 bits
    lines.append(loop_vector(2047, 0, 0xFFFF, 0xFFFF, 0xFFFFFFFF, full, full, 0, 0xFFFFFFFF, 0))
    lines.append(loop_vector(0, 2047, 0xFFFF, 0xFFFF, 0x00000000, -full, full, 0, 0xFFFFFFFF, 0))
    lines.append(loop_vector(2047, 0, 0xFFFF, 0xFFFF, 0xF0000000, 0x70000000, full, 0x40000000, 0xFFFFFFFF, 1))
    lines.append(loop_vector(0, 2047, 0xFFFF, 0xFFFF, 0x10000000, -0x70000000, full, 0x00000001, 0xFFFFFFFF, 1))
    lines.append(loop_vector(1500, 200, 0x8000, 0x4000, 0xC0000000, 0x00FFFFFF, 0x01000000, 0x40000000, 0xE0000000, 0))
    lines.append(loop_vector(200, 1500, 0x8000, 0x4000, 0x40000000, -0x00FFFFFF, 0x01000000, 0x30000000, 0xE0000000, 0))
    lines.append(loop_vector(1024, 1024, 0x1234, 0x5678, 0x80000000, 0x00001234, 0x01000000, 0x40000000, 0xFFFFFFFF, 0))
    lines.append(loop_vector(0, 0, 0, 0, 0x80000000, 0, 0, 0x40000000, 0xFFFFFFFF, 0))

    while len(lines) < 128:
        kind = len(lines) % 4
        fill = rng.randrange(2048)
        ref = rng.randrange(2048)
        kp = rng.getrandbits(16)
        ki = rng.getrandbits(16)
        i_limit = rng.choice([rng.getrandbits(31), rng.getrandbits(24), rng.getrandbits(12)])
        integrator = rng.randint(-i_limit, i_limit)
        inc_min = rng.getrandbits(31)
        inc_max = rng.randint(inc_min, 0xFFFFFFFF)
        if kind == 0:
            nominal = rng.getrandbits(32)
        elif kind == 1:
            nominal = rng.randint(0xC0000000, 0xFFFFFFFF)
        elif kind == 2:
            nominal = rng.randint(0, 0x3FFFFFFF)
        else:
            nominal = rng.randint(inc_min, inc_max)
            kp, ki = rng.getrandbits(6), rng.getrandbits(6)
        lines.append(loop_vector(fill, ref, kp, ki, nominal, integrator, i_limit, inc_min, inc_max,
                                 rng.random() < 0.25))
    return lines


def write_vectors(root):
    rng = random.Random(0x44480104)
    cases = os.path.join(root, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    write_lines(os.path.join(cases, "crc16_vectors.hex"), crc_vectors(rng))
    write_lines(os.path.join(cases, "hdr_vectors.hex"), header_vectors(rng))
    write_lines(os.path.join(cases, "loop_vectors.hex"), loop_vectors(rng))
    print("wrote %s/{crc16,hdr,loop}_vectors.hex" % cases)


# SELF TEST

def selftest():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append("%s: got %s, expected %s" % (name, got, wanted))

    # The odd last byte of the check string goes in as 8 bits.
    text = b"123456789"
    crc = crc16_ccitt([(text[i] << 8) | text[i + 1] for i in range(0, 8, 2)])
    crc = crc16_update(crc, text[8], 8)
    expect("crc16 of 123456789", "0x%04X" % crc, "0x29B1")

    rng = random.Random(5)
    for _ in range(2000):
        word0, upper = rng.getrandbits(16), rng.getrandbits(11)
        check = hdr_check(word0, upper)
        bits = (word0 << 11) | upper
        for position in range(27):
            flipped = bits ^ (1 << position)
            if hdr_check(flipped >> 11, flipped & 0x7FF) == check:
                failures.append("header flip at bit %d of %04x/%03x not detected" % (position, word0, upper))
        for position in range(5):
            if hdr_check(word0, upper) == check ^ (1 << position):
                failures.append("header check bit flip %d not detected" % position)

    packet = build_packet(1, 7, list(range(800)))
    expect("packet entries", len(packet), 1 + 400 + 1 + 1)
    expect("idle entry", packet[-1], 0)
    payload = [((entry >> 17) & 0xFFFF, entry & 0xFFFF) for entry in packet[1:-2]]
    words = [word for pair in payload for word in pair]
    header = packet[0]
    expect("packet crc", (packet[-2] >> 17) & 0xFFFF,
           crc16_ccitt([(header >> 17) & 0xFFFF, header & 0xFFFF] + words))

    i_limit, inc_min, inc_max = 0x01000000, 0x40000000, 0xE0000000
    for _ in range(5000):
        integrator = rng.randint(-i_limit, i_limit)
        i_next, inc_next = loop_step(rng.randrange(2048), rng.randrange(2048), rng.getrandbits(16),
                                     rng.getrandbits(16), rng.getrandbits(32), integrator, i_limit,
                                     inc_min, inc_max, False, False)
        if not -i_limit <= i_next <= i_limit or not inc_min <= inc_next <= inc_max:
            failures.append("clamp broken: %d %08x" % (i_next, inc_next))
            break
    expect("hold keeps integrator", loop_step(2000, 0, 1, 0xFFFF, NOMINAL_INC, 5, i_limit, 0, 0xFFFFFFFF,
                                              True, False)[0], 5)
    expect("freeze keeps both", loop_step(2000, 0, 9, 9, NOMINAL_INC, 5, i_limit, 0, 0xFFFFFFFF,
                                          False, True, 0x12345678), (5, 0x12345678))

    expect("full ring fill", fill_level(2048, 0), 2048)
    expect("fill past the ring", fill_level(2049, 0), 0)
    expect("exact error at a full ring", loop_step(2048, 0, 1, 0, 0, 0, 0, 0, 0xFFFFFFFF, True, False)[1], 2048)

    control = LoopControl()
    expect("frozen before vsync", (control.sample(True, 100), control.frozen), (False, True))
    control.vsync()
    expect("missing line keeps the freeze", control.sample(False, 200), False)
    expect("reference line makes no update", (control.sample(True, 300), control.ref), (False, 300))
    expect("next line updates", control.sample(True, 350), True)
    control.last_line_commit()
    control.vsync()
    expect("vsync freezes", control.sample(False, 0), False)

    for v_active in (1, 5, 7, 9, 479, 480, 481):
        sequence = []
        offset = 0
        for frame in range(12):
            if frame:
                offset = (offset + v_active) % TAGS
            sequence.extend((line + offset) % TAGS for line in range(v_active))
        for index in range(len(sequence) - TAGS + 1):
            if len(set(sequence[index:index + TAGS])) != TAGS:
                failures.append("tag slots alias at V_ACTIVE %d, sequence index %d" % (v_active, index))
                break

    zero_skew = simulate_skew(0, 0, frames=2)
    expect("zero skew black lines", [bank["black"] for bank in zero_skew["banks"]], [0, 0, 0])
    expect("zero skew vsyncs", zero_skew["vsyncs"], 2)

    # Frames of LINES lines or fewer absorb LINES-1 lines of skew too.
    for lead, skew, v_active, v_blank, frames in ((0, 1.34, 2, 20, 4), (0, 2.36, 3, 1, 2), (2, 1.57, 2, 1, 2),
                                                  (2, 1.71, 2, 1, 2), (2, 2.99, 2, 20, 3)):
        result = simulate_skew(lead, skew, v_active=v_active, v_blank=v_blank, source_blank=v_blank + 3,
                               frames=frames)
        name = "V_ACTIVE %d, %s leading by %.2f lines" % (v_active, "AC"[lead // 2], skew)
        expect(name + ", faults", result["faults"], [])
        expect(name + ", vsyncs", result["vsyncs"], frames)
        expect(name + ", lines shown", [len(bank["shown"]) for bank in result["banks"]], [frames * v_active] * 3)
    result = simulate_skew(0, 4.2, v_active=2, source_blank=23, frames=3)
    expect("V_ACTIVE 2, 4.2 lines of skew, faults", result["faults"], [2])

    # With V_BLANK 0 the round timer stops at two line times, inside a source frame of three.
    result = simulate_skew(0, 0, v_active=2, v_blank=0, source_blank=1, frames=5, silent={1: 2})
    expect("silent source B, faults", result["faults"], [1])
    expect("silent source B, vsyncs", result["vsyncs"], 5)
    expect("silent source B, lines shown on A and C",
           [len(result["banks"][vc]["shown"]) for vc in (0, 2)], [10, 10])

    # At the register table's least frame, V_ACTIVE + V_BLANK = LINES, the timer runs LINES line times.
    result = simulate_skew(0, 0, v_active=2, v_blank=2, frames=4, frame_lines=23, starts=[0.0, 1.1, 2.19])
    expect("V_ACTIVE 2, V_BLANK 2, faults", result["faults"], [])
    expect("V_ACTIVE 2, V_BLANK 2, lines shown", [len(bank["shown"]) for bank in result["banks"]], [8, 8, 8])

    # PANEL_RESET of A, the panel that opens every round, two line periods into frame 2 and its release
    # six line periods into frame 5, each 0.15 line periods late for the SPI write. Source C is silent
    # and B starts a line period after A, so B's own timer ends the rounds of frames 2 to 5. With long
    # frames on A the round ends on A's line LINES, so A keeps lines 0 to LINES of a frame. Its frame 6
    # starts V_ACTIVE lines ahead of the read position that the reset cleared and is not judged. This
    # model checks the line that ends the round after the vsync, and the RTL drops it.
    for a_active, a_blank, a_kept in ((2, 20, 2), (8, 14, LINES + 1)):
        result = simulate_skew(0, 0, v_active=[a_active, 2, 2], v_blank=[a_blank, 20, 20], frames=8,
                               frame_lines=25, starts=[0.0, 1.0, 0.0], silent={2: 0},
                               resets=[(52.15, 0, 1), (131.15, 0, 0)])
        name = "opener reset, V_ACTIVE %d on A" % a_active
        judged = (0, 1, 6, 7) if a_active <= LINES else (0, 1, 7)
        expect(name + ", vsyncs", result["vsyncs"], 8)
        expect(name + ", faults", result["faults"], [2])
        expect(name + ", lines shown on B", sorted(result["banks"][1]["shown"]),
               [(frame, line) for frame in range(8) for line in range(2)])
        expect(name + ", lines shown on A", sorted(shown for shown in result["banks"][0]["shown"]
                                                   if shown[0] != 6 or 6 in judged),
               [(frame, line) for frame in judged for line in range(a_kept)])

    expect("frame base carry", next_frame_base(0, 480, 400), 192000)
    expect("line position", line_position(192000, 2, 400), (192800, 193200))
    expect("space beyond 4,096 words", space_ok(4400, 0, 400), False)
    expect("position wrap", next_frame_base(POSITION_MODULUS - 400, 1, 400), 0)
    expect("space at 2000", space_ok(1600, 0, 400), True)
    expect("space at 2400", space_ok(2000, 0, 400), False)
    expect("space behind reader", space_ok(100, 200, 400), False)

    for revision in (RELEASE_1_0, RELEASE_1_1):
        registers = RegisterFile(revision)
        expect("ID of revision %d" % revision, "0x%08X" % registers.read(0x00),
               "0x%08X" % (0x44480104 if revision == RELEASE_1_0 else 0x44480204))
        registers.step((panel_address(1, 0), 0xFFFF))
        expect("write under PANEL_RESET, revision %d" % revision, registers.read(panel_address(1, 0)), 0x7FF)
        registers.step((CONTROL, 0x0))
        registers.step((panel_address(1, 5), 0x1234))
        taken = revision == RELEASE_1_0
        expect("running KP write, revision %d" % revision, registers.read(panel_address(1, 5)),
               0x1234 if taken else 0)
        expect("flags, revision %d" % revision, registers.read(FRAMELOCK_STATUS), 0 if taken else 0x20)

    registers = RegisterFile()
    registers.step((CONTROL, 0x0))
    for k in range(10):
        registers.step((FRAMELOCK_STATUS, 0x70))
        expect("refused k=%d sets only its panel" % k, registers.step((panel_address(2, k), 0)), 0x4)
        expect("refused k=%d keeps the register" % k, registers.read(panel_address(2, k)), SETTINGS[k][3])
    registers.step((FRAMELOCK_STATUS, 0x70))
    for k in (INCREMENT, FILL) + tuple(COUNTERS):
        expect("k=%d sets no flag" % k, registers.step((panel_address(0, k), 0xFFFFFFFF)), 0)
    registers.step(events={(0, 1): 1})
    registers.step((panel_address(0, 13), 0), events={(0, 1): 1})
    expect("counter write wins over an increment", registers.read(panel_address(0, 13)), 0)

    registers = RegisterFile()
    registers.step((CONTROL, 0xD))
    expect("first write after PANEL_RESET[0] clears", registers.step((panel_address(0, 9), 1)), 1)
    registers.step((CONTROL, 0xF))
    expect("first write after PANEL_RESET[0] is set", (registers.step((panel_address(0, 9), 1)),
                                                       registers.read(panel_address(0, 9))), (0, 1))
    registers.step((CONTROL, 0x0))
    for panel in range(3):
        registers.step((panel_address(panel, 1), 4))
    registers.step((FRAMELOCK_STATUS, 0x0))
    expect("W1C with 0 keeps the flags", registers.read(FRAMELOCK_STATUS), 0x70)
    registers.step((FRAMELOCK_STATUS, 0x20))
    expect("W1C of one flag", registers.read(FRAMELOCK_STATUS), 0x50)
    registers.step((FRAMELOCK_STATUS, 0x7), skew_fault=0x1)
    expect("skew set wins over its clear", registers.read(FRAMELOCK_STATUS), 0x51)
    registers.reset()
    expect("reset clears the flags", registers.read(FRAMELOCK_STATUS), 0)

    registers = RegisterFile()
    registers.step((CONTROL, 0xB))
    expect("MBIST holds panel B", registers.effective_panel_reset(1, mbist_busy=True), True)
    expect("CONTROL decides under MBIST", (registers.step((panel_address(0, 1), 4)),
                                           registers.step((panel_address(1, 1), 4))), (0, 2))

    for failure in failures:
        print("FAIL " + failure)
    print("selftest %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


def main(argv):
    command = argv[1] if len(argv) > 1 else "selftest"
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if command == "skew":
        skew_report()
        return 0
    if command == "vectors":
        write_vectors(root)
        return 0
    if command == "selftest":
        return selftest()
    print("usage: dhub_model.py skew | vectors | selftest")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
