#!/usr/bin/env python3
# =============================================================================
# bpe_perf.py : cycle model of the Orthoclase-BPE frame phases
# =============================================================================

import argparse
import sys
from collections import Counter, deque
from dataclasses import dataclass, field

import bpe_model as model

# =============================================================================
# Microarchitecture
# =============================================================================

LANES              = 4
PORT               = 1      # one boundary register pair, either direction
CLEAR_START        = 1
CLEAR_CYCLES       = 256
INGEST_TO_WRITE    = 3      # body transfer to sort_in_wr in the top output register

COUNT_BEATS        = 16
OFFSET_BEATS       = 16
SCATTER_READ       = 2      # SCATTER in the lane input register to the first request
SCATTER_CREDITS    = 8
SLICE_FIFO_DEPTH   = 8
SORT_SRAMS         = 2      # per lane and buffer, split by local address bit 0
GRANT_TO_WRITE     = 3      # grant to the write in the destination lane input register
CREDIT_RETURN      = 3      # grant to the next request in the lane output register

GATHER_READ        = 2      # lane input register to lane output register
BOX_STORE_READ     = 1

WALK_READ          = 3      # QUERY command to the first sorted key in the lane
QUERY_SETS         = 3
LOOKUP_TAGS        = 7
FETCH_TAGS         = 10
LOOKUP_AFTER_GRANT = 5      # arbitration to lookup_resp in the lane input register
FETCH_AFTER_GRANT  = 8      # arbitration to box_in in the requester input register
SERVE_AFTER_GRANT  = 3      # arbitration to serve_req in the target input register
LOCAL_PORT         = 1      # local read issue to the box SRAM read
LOCAL_DATA         = 2      # box SRAM read to the lane data register
BOX_SRAMS          = 2      # per lane, split by local address bit 0
PAIR_FIFO_DEPTH    = 8
PAIR_CREDITS       = 8
TOP_PAIR_FIFO      = 8
PAIR_CREDIT_RETURN = 3

BUDGET = (
    ("ingest",                2060),
    ("three passes",          1950),
    ("gather and cell table", 2080),
    ("query",                 3600),
    ("drain and summary",       40),
    ("total",                 9750),
)
FRAME_LIMIT = 16000

FAULTS = {
    "bank-double":  "cell-table bank arbiter grants two lanes a cycle",
    "extra-credit": "scatter source starts with nine credits",
}


class PerfError(Exception):
    pass


# Resource use a cycle, checked against one a cycle at the end
class Usage:
    def __init__(self):
        self.count = Counter()

    def use(self, *resource):
        self.count[resource] += 1

    def check(self):
        over = [(resource, number) for resource, number in self.count.items() if number > 1]
        if over:
            resource, number = over[0]
            raise PerfError(f"{len(over)} resource cycles used more than once, "
                            f"e.g. {resource} used {number} times")


# =============================================================================
# Ingest
# =============================================================================

def ingest_phase(arrived):
    last_body = arrived - 1
    last_write = min(arrived, model.MAX_BODIES) - 1 + INGEST_TO_WRITE
    return max(last_write + 1, CLEAR_START + CLEAR_CYCLES, last_body + 1)


# =============================================================================
# Sort pass
# =============================================================================

def merge_phase(counts_command):
    first_count = counts_command + PORT + 1
    last_count_in_top = first_count + COUNT_BEATS - 1 + PORT
    sums = last_count_in_top + 1
    first_offset = sums + 1
    last_offset = first_offset + OFFSET_BEATS - 1
    return last_offset + 1


@dataclass
class ScatterStats:
    grants: int = 0


def scatter_phase(sort_pass, quota, scatter_command, usage, fault=None):
    first_request = scatter_command + PORT + SCATTER_READ
    sends = sort_pass.sends
    remaining = sum(len(lane) for lane in sends)
    sent = [0] * LANES
    credits = [SCATTER_CREDITS + (1 if fault == "extra-credit" else 0)] * LANES
    returns = [deque() for _ in range(LANES)]
    slices = [deque() for _ in range(LANES)]
    pointer = [0] * (LANES * SORT_SRAMS)
    written = [[None] * model.LANE_DEPTH for _ in range(LANES)]
    stats = ScatterStats()
    last_grant = scatter_command
    cycle = first_request
    while remaining:

        # Lane requests
        for lane in range(LANES):
            while returns[lane] and returns[lane][0] <= cycle:
                returns[lane].popleft()
                credits[lane] += 1
            if sent[lane] < len(sends[lane]) and credits[lane] > 0:
                dest_lane, dest_address, entry = sends[lane][sent[lane]]
                sram = dest_lane * SORT_SRAMS + (dest_address & 1)
                slices[lane].append((cycle + PORT, sram, dest_lane, dest_address, entry))
                if len(slices[lane]) > SLICE_FIFO_DEPTH:
                    raise PerfError(f"scatter slice {lane} holds {len(slices[lane])} requests")
                credits[lane] -= 1
                sent[lane] += 1

        # Per-SRAM arbitration over the slice heads
        heads = [slices[lane][0][1] if slices[lane] and slices[lane][0][0] <= cycle else None
                 for lane in range(LANES)]
        for sram in range(LANES * SORT_SRAMS):
            contenders = [lane for lane in range(LANES) if heads[lane] == sram]
            if not contenders:
                continue
            winner = min(contenders, key=lambda lane: (lane - pointer[sram]) % LANES)
            _, _, dest_lane, dest_address, entry = slices[winner].popleft()
            pointer[sram] = (winner + 1) % LANES
            write_cycle = cycle + GRANT_TO_WRITE
            usage.use("sort_write", dest_lane, dest_address & 1, write_cycle)
            usage.use("scatter_grant", winner, cycle)
            written[dest_lane][dest_address] = entry
            returns[winner].append(cycle + CREDIT_RETURN)
            stats.grants += 1
            remaining -= 1
            last_grant = cycle
        cycle += 1

    if written != sort_pass.result:
        raise PerfError("scatter writes do not give the model's sorted buffers")
    return last_grant + GRANT_TO_WRITE, stats


# =============================================================================
# Gather and cell table
# =============================================================================

def gather_phase(count, gather_command):
    last_read = gather_command + PORT + count - 1
    last_entry_in_top = last_read + PORT + GATHER_READ + PORT
    last_write = last_entry_in_top + BOX_STORE_READ + 1
    return last_write + 1


# =============================================================================
# Query
# =============================================================================

@dataclass
class GroupState:
    group:        object
    allocated:    int
    home_word:    int
    lookup_next:  int = 0
    lookups_left: int = 0
    load_queue:   list = field(default_factory=list)
    home_loads:   list = field(default_factory=list)
    loads_left:   int = 0
    loads_done:   int = -1
    candidate_queue:   list = field(default_factory=list)
    candidates_left:   int = 0
    by_word:      dict = field(default_factory=dict)


@dataclass
class LaneStats:
    groups:       int = 0
    probes:       int = 0
    lookups:      int = 0
    local_reads:  int = 0
    remote_reads: int = 0
    served:       int = 0
    tests:        int = 0
    pairs:        int = 0
    lookup_wait:  int = 0
    fetch_wait:   int = 0
    local_wait:   int = 0
    done:         int = 0


class LaneState:
    def __init__(self, lane, items, quota, count, query_command):
        self.lane = lane
        self.base = lane * quota
        self.limit = min(count, self.base + quota)
        local_count = max(0, self.limit - self.base)
        self.items = items
        self.ready = []
        for item in items:
            local = [p - self.base for p in item.positions if p < self.limit]
            if item.probe:
                last = 0
            elif local:
                last = min(max(local) + 1, local_count - 1)
            else:
                last = None
            self.ready.append(None if last is None
                              else query_command + PORT + WALK_READ - 1 + last + 1)
        self.next_item = 0
        self.sets = []
        self.lookup_tags = [0] * LOOKUP_TAGS
        self.fetch_tags = [0] * FETCH_TAGS
        self.local_queue = deque()
        self.arrived = []
        self.select_pending = 0
        self.select_state = None
        self.select_tag = None
        self.pair_fifo = 0
        self.pair_credits = PAIR_CREDITS
        self.credit_returns = deque()
        self.last_pair_sent = -1
        self.home_known = {}
        self.stats = LaneStats()
        self.done = None


def query_phase(result, query_command, usage, fault=None):
    quota = result.quota
    lanes = [LaneState(lane, result.groups[lane], quota, result.count, query_command)
             for lane in range(LANES)]
    lookup_slices = [deque() for _ in range(LANES)]
    fetch_slices = [deque() for _ in range(LANES)]
    lookup_pointer = [0] * LANES
    fetch_pointer = [0] * LANES
    served = {}
    events = {}
    top_pairs = [deque() for _ in range(LANES)]
    pair_pointer = 0
    last_beat = -1
    cycle = query_command

    def schedule(when, event):
        events.setdefault(when, []).append(event)

    while True:

        # Arrivals in the lane input registers
        for event in events.pop(cycle, []):
            kind, lane_state, state, tag, payload = event
            if kind == "lookup":
                usage.use("lookup_resp", lane_state.lane, cycle)
                lane_state.lookup_tags[tag] = cycle + 1
                state.lookups_left -= 1
                state.candidate_queue.extend((cycle + 1, position, hits)
                                        for position, hits in state.by_word.get(payload, []))
                if payload == state.home_word:
                    lane_state.home_known.setdefault(state.group.key, cycle)
                    state.load_queue.extend((cycle + 1, position) for position in state.home_loads)
                    state.home_loads = []
            else:
                if kind == "remote":
                    usage.use("box_in", lane_state.lane, cycle)
                is_load, hits = payload
                if is_load:
                    lane_state.fetch_tags[tag] = cycle + 1
                    state.loads_left -= 1
                    state.loads_done = max(state.loads_done, cycle)
                else:
                    lane_state.arrived.append((cycle, state, hits, tag))

        # Box SRAMs of each lane, served reads first
        for lane_state in lanes:
            served_sram = served.get((lane_state.lane, cycle))
            if served_sram is not None:
                usage.use("box_sram", lane_state.lane, served_sram, cycle)
                lane_state.stats.served += 1
            if lane_state.local_queue and lane_state.local_queue[0][0] <= cycle \
                    and lane_state.local_queue[0][1] != served_sram:
                earliest, sram, state, tag, payload = lane_state.local_queue.popleft()
                usage.use("box_sram", lane_state.lane, sram, cycle)
                lane_state.stats.local_wait += cycle - earliest
                schedule(cycle + LOCAL_DATA, ("local", lane_state, state, tag, payload))

        # Cell-table banks
        heads = [lookup_slices[lane][0][1] if lookup_slices[lane] and lookup_slices[lane][0][0] <= cycle
                 else None for lane in range(LANES)]
        for bank in range(LANES):
            contenders = [lane for lane in range(LANES) if heads[lane] == bank]
            order = sorted(contenders, key=lambda lane: (lane - lookup_pointer[bank]) % LANES)
            for winner in order[:2 if fault == "bank-double" else 1]:
                arrival, _, lane_state, state, word, tag = lookup_slices[winner].popleft()
                usage.use("bank", bank, cycle)
                usage.use("lookup_grant", winner, cycle)
                lane_state.stats.lookup_wait += cycle - arrival
                lookup_pointer[bank] = (winner + 1) % LANES
                schedule(cycle + LOOKUP_AFTER_GRANT, ("lookup", lane_state, state, tag, word))

        # Served reads of each target lane
        heads = [fetch_slices[lane][0][1] if fetch_slices[lane] and fetch_slices[lane][0][0] <= cycle
                 else None for lane in range(LANES)]
        for target in range(LANES):
            contenders = [lane for lane in range(LANES) if heads[lane] == target]
            if not contenders:
                continue
            winner = min(contenders, key=lambda lane: (lane - fetch_pointer[target]) % LANES)
            arrival, _, sram, lane_state, state, tag, payload = fetch_slices[winner].popleft()
            usage.use("serve_grant", target, cycle)
            usage.use("fetch_grant", winner, cycle)
            lane_state.stats.fetch_wait += cycle - arrival
            fetch_pointer[target] = (winner + 1) % LANES
            served[(target, cycle + SERVE_AFTER_GRANT)] = sram
            schedule(cycle + FETCH_AFTER_GRANT, ("remote", lane_state, state, tag, payload))

        # Pair merge in the top
        ready_lanes = [lane for lane in range(LANES) if top_pairs[lane] and top_pairs[lane][0] <= cycle]
        if ready_lanes:
            winner = min(ready_lanes, key=lambda lane: (lane - pair_pointer) % LANES)
            top_pairs[winner].popleft()
            pair_pointer = (winner + 1) % LANES
            last_beat = cycle + 1
            usage.use("pair_beat", last_beat)
            lanes[winner].credit_returns.append(cycle + PAIR_CREDIT_RETURN)

        for lane_state in lanes:
            step_lane(lane_state, cycle, quota, lookup_slices, fetch_slices, top_pairs, usage)

        if all(lane_state.done is not None for lane_state in lanes) and not any(top_pairs):
            break
        cycle += 1
        if cycle - query_command > 200000:
            raise PerfError("query does not finish")

    query_end = max(lane_state.done for lane_state in lanes)
    summary = max(query_end + PORT + 1, last_beat + 1)
    tested = sum(lane_state.stats.tests for lane_state in lanes)
    expected = sum(len(group.candidates) for lane in result.groups for group in lane)
    pairs = sum(lane_state.stats.pairs for lane_state in lanes)
    if tested != expected or pairs != len(result.pairs):
        raise PerfError(f"query tested {tested} of {expected} candidates and sent {pairs} "
                        f"of {len(result.pairs)} pairs")
    return query_end, summary, [lane_state.stats for lane_state in lanes]


def step_lane(lane_state, cycle, quota, lookup_slices, fetch_slices, top_pairs, usage):
    stats = lane_state.stats
    lane = lane_state.lane

    # Pair credits and pair port
    while lane_state.credit_returns and lane_state.credit_returns[0] <= cycle:
        lane_state.credit_returns.popleft()
        lane_state.pair_credits += 1
    if lane_state.pair_fifo and lane_state.pair_credits:
        lane_state.pair_fifo -= 1
        lane_state.pair_credits -= 1
        top_pairs[lane].append(cycle + PORT)
        if len(top_pairs[lane]) > TOP_PAIR_FIFO:
            raise PerfError(f"top pair FIFO of lane {lane} overflows")
        lane_state.last_pair_sent = cycle
        stats.pairs += 1

    # Pair select
    if lane_state.select_pending and lane_state.pair_fifo < PAIR_FIFO_DEPTH:
        lane_state.pair_fifo += 1
        lane_state.select_pending -= 1
        if not lane_state.select_pending:
            lane_state.fetch_tags[lane_state.select_tag] = cycle + 1

    # Candidate test
    if lane_state.select_pending == 0:
        for place, (arrival, state, hits, tag) in enumerate(lane_state.arrived):
            if arrival <= cycle and state.loads_left == 0 and not state.load_queue \
                    and not state.home_loads and state.loads_done < cycle:
                del lane_state.arrived[place]
                usage.use("test", lane, cycle)
                state.candidates_left -= 1
                lane_state.select_pending = hits
                lane_state.select_state = state
                lane_state.select_tag = tag
                if not hits:
                    lane_state.fetch_tags[tag] = cycle + 1
                stats.tests += 1
                break

    # Group allocation
    if len(lane_state.sets) < QUERY_SETS and lane_state.next_item < len(lane_state.items):
        item = lane_state.items[lane_state.next_item]
        ready = lane_state.ready[lane_state.next_item]
        if ready is None and item.key in lane_state.home_known:
            ready = lane_state.home_known[item.key] + 1
        if ready is not None and ready <= cycle:
            state = GroupState(item, cycle, item.words[0])
            state.lookups_left = len(item.words)
            for position in item.positions:
                if position < lane_state.limit:
                    state.load_queue.append((cycle + 1, position))
                elif item.key in lane_state.home_known:
                    state.load_queue.append((max(cycle, lane_state.home_known[item.key]) + 1, position))
                else:
                    state.home_loads.append(position)
            state.loads_left = len(item.positions)
            state.candidates_left = len(item.candidates)
            for word, position, hits in item.candidates:
                state.by_word.setdefault(word, []).append((position, hits))
            lane_state.sets.append(state)
            lane_state.next_item += 1
            if item.probe:
                stats.probes += 1
            else:
                stats.groups += 1

    # Set release
    for state in list(lane_state.sets):
        if state.lookups_left == 0 and state.loads_left == 0 and not state.load_queue \
                and not state.home_loads and state.candidates_left == 0 \
                and not (lane_state.select_state is state and lane_state.select_pending):
            lane_state.sets.remove(state)

    # Lookup issue
    free = [tag for tag, when in enumerate(lane_state.lookup_tags) if when <= cycle]
    if free:
        for state in lane_state.sets:
            if state.allocated < cycle and state.lookup_next < len(state.group.words):
                word = state.group.words[state.lookup_next]
                state.lookup_next += 1
                tag = free[0]
                lane_state.lookup_tags[tag] = float("inf")
                lookup_slices[lane].append((cycle + PORT, word >> 8, lane_state, state, word, tag))
                usage.use("lookup_issue", lane, cycle)
                stats.lookups += 1
                break

    # Fetch issue
    free = [tag for tag, when in enumerate(lane_state.fetch_tags) if when <= cycle]
    if free:
        for state in lane_state.sets:
            choice = None
            for place, (eligible, position) in enumerate(state.load_queue):
                if eligible <= cycle:
                    choice = (True, place, position, 0)
                    break
            if choice is None:
                for place, (eligible, position, hits) in enumerate(state.candidate_queue):
                    if eligible <= cycle:
                        choice = (False, place, position, hits)
                        break
            if choice is None:
                continue
            is_load, place, position, hits = choice
            if is_load:
                del state.load_queue[place]
            else:
                del state.candidate_queue[place]
            tag = free[0]
            lane_state.fetch_tags[tag] = float("inf")
            usage.use("fetch_issue", lane, cycle)
            target = position // quota
            sram = (position - target * quota) % BOX_SRAMS
            if target == lane:
                lane_state.local_queue.append((cycle + LOCAL_PORT, sram, state, tag, (is_load, hits)))
                stats.local_reads += 1
            else:
                fetch_slices[lane].append((cycle + PORT, target, sram, lane_state, state, tag,
                                           (is_load, hits)))
                stats.remote_reads += 1
            break

    # Lane done
    if lane_state.done is None and lane_state.next_item == len(lane_state.items) \
            and not lane_state.sets and not lane_state.select_pending and not lane_state.pair_fifo \
            and lane_state.last_pair_sent < cycle:
        lane_state.done = cycle
        stats.done = cycle


# =============================================================================
# Frame
# =============================================================================

def run_frame(words, cell_shift, group_size, fault=None):
    result = model.run_frame(words, cell_shift, group_size)
    usage = Usage()
    phases = {}
    passes = []

    counts_command = ingest_phase(len(words))
    phases["ingest"] = counts_command

    command = counts_command
    for sort_pass in result.passes:
        scatter_command = merge_phase(command)
        next_command, stats = scatter_phase(sort_pass, result.quota, scatter_command, usage, fault)
        passes.append({
            "merge":   scatter_command - command,
            "scatter": next_command - scatter_command,
            "stats":   stats,
        })
        command = next_command
    gather_command = command
    phases["three passes"] = gather_command - counts_command

    query_command = gather_phase(result.count, gather_command)
    phases["gather and cell table"] = query_command - gather_command

    query_end, summary, lane_stats = query_phase(result, query_command, usage, fault)
    phases["query"] = query_end - query_command
    phases["drain and summary"] = summary + 1 - query_end
    phases["total"] = summary + 1
    usage.check()
    return {
        "phases":     phases,
        "passes":     passes,
        "lanes":      lane_stats,
        "pairs":      len(result.pairs),
        "groups":     sum(1 for lane in result.groups for group in lane if not group.probe),
        "candidates": sum(len(group.candidates) for lane in result.groups for group in lane),
    }


# =============================================================================
# Report
# =============================================================================

def print_report(runs, seed):
    sizes = list(runs)
    print(f"Frame cycle estimate, N = 2,048, 16 x 16 x 16 cells of 4,096, cell_shift 12, "
          f"extents 0 to 4,096, seed {seed}")
    print()
    header = f"{'phase':<24}" + "".join(f"{'G = ' + str(size):>10}" for size in sizes)
    print(header + f"{'budget':>10}{'over':>8}")
    print("-" * (len(header) + 18))
    reference = runs[8] if 8 in runs else runs[sizes[0]]
    for name, budget in BUDGET:
        row = f"{name:<24}" + "".join(f"{runs[size]['phases'][name]:>10,}" for size in sizes)
        over = reference["phases"][name] - budget
        print(row + f"{budget:>10,}{over:>+8,}")
        if name == "three passes":
            for index in range(3):
                for part in ("merge", "scatter"):
                    label = f"  pass {index} {part}"
                    print(f"{label:<24}" + "".join(f"{runs[size]['passes'][index][part]:>10,}"
                                                   for size in sizes))
    print(f"{'limit':<24}" + "".join(f"{FRAME_LIMIT:>10,}" for _ in sizes))
    print()
    print(f"{'frame figures':<24}" + "".join(f"{'G = ' + str(size):>10}" for size in sizes))
    for label, key in (("pairs", "pairs"), ("query groups", "groups"),
                       ("candidate fetches", "candidates")):
        print(f"{label:<24}" + "".join(f"{runs[size][key]:>10,}" for size in sizes))
    for index in range(3):
        print(f"{'pass ' + str(index) + ' write rate':<24}" + "".join(
            f"{runs[size]['passes'][index]['stats'].grants / runs[size]['passes'][index]['scatter']:>10.2f}"
            for size in sizes))

    for size in sizes:
        print()
        print(f"Query by lane, G = {size}")
        print(f"{'lane':<6}{'groups':>8}{'probes':>8}{'lookups':>9}{'local':>8}{'remote':>8}"
              f"{'served':>8}{'tests':>8}{'pairs':>7}{'lookup':>9}{'fetch':>9}"
              f"{'port':>10}{'done':>7}")
        print(f"{'':<6}{'':>8}{'':>8}{'':>9}{'reads':>8}{'reads':>8}{'reads':>8}{'':>8}{'':>7}"
              f"{'wait':>9}{'wait':>9}{'wait':>10}{'cycle':>7}")
        for lane, stats in enumerate(runs[size]["lanes"]):
            print(f"{lane:<6}{stats.groups:>8}{stats.probes:>8}{stats.lookups:>9}"
                  f"{stats.local_reads:>8}{stats.remote_reads:>8}{stats.served:>8}"
                  f"{stats.tests:>8}{stats.pairs:>7}{stats.lookup_wait:>9}"
                  f"{stats.fetch_wait:>9}{stats.local_wait:>10}{stats.done:>7}")


def main():
    parser = argparse.ArgumentParser(description="Orthoclase-BPE frame cycle model")
    parser.add_argument("--seed", type=int, default=1, help="workload seed")
    parser.add_argument("--group", type=int, action="append",
                        help="query group width G, 4 to 12 (repeatable)")
    parser.add_argument("--plant-fault", choices=sorted(FAULTS), help="run with a known fault")
    args = parser.parse_args()

    sizes = args.group or [4, 8, 12]
    if any(not 4 <= size <= 12 for size in sizes):
        parser.error("G must lie in 4 to 12")
    words = model.workload_frame(args.seed)
    try:
        runs = {size: run_frame(words, 12, size, args.plant_fault) for size in sizes}
    except (PerfError, model.ModelError) as error:
        print(f"FAIL {error}")
        return 1
    print_report(runs, args.seed)
    worst = max(run["phases"]["total"] for run in runs.values())
    return 0 if worst <= FRAME_LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
