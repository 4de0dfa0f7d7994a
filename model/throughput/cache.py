# ---------------------------------------------------------------------------
# cache.py  Cycle-level model of tag probe, fills and texel read
# ---------------------------------------------------------------------------

import heapq
import random
from collections import deque
from dataclasses import dataclass, field

SETS = 256
WAYS = 2
WINDOW_LIMIT = 256


class ProtectionError(AssertionError):
    pass


@dataclass(frozen=True)
class Pipeline:
    front_cycles: int = 25
    store_cycles: int = 3
    read_to_decision: int = 2
    store_limit: int = 256
    tag_write_queue: int = 8
    fill_request_queue: int = 8
    fill_latency_min: int = 32
    fill_latency_max: int = 128
    port_a_reuse: bool = False

    # Victim protection: epoch, vectors, epoch-vectors or exact
    protection: str = "epoch"
    epoch_shift: int = 6
    epoch_bits: int = 3
    vector_count: int = 2
    vector_period: int = 256
    vector_gating: bool = False

    # Epochs held in flip-flops and marked by every use, so hits write no tag
    epoch_in_flops: bool = False

    # A tag write to a set already queued joins that entry
    merge_tag_writes: bool = False


STALL_CAUSES = ("no_free_way", "tag_write_queue", "fill_request_queue", "store_full")


@dataclass
class LineResult:
    line: int
    pixels: int
    cycles: int = 0
    stalls: dict = field(default_factory=lambda: dict.fromkeys(STALL_CAUSES, 0))
    replays: int = 0
    fills: int = 0
    tag_writes: int = 0
    refreshes: int = 0
    evictions: int = 0
    start: int = 0

    @property
    def rate(self):
        return self.pixels / self.cycles if self.cycles else 0.0


def simulate(lines, pipeline=Pipeline(), seed=1, trailing_pixels=64, stats=None):
    """Run a stream of raster lines back to back with rin_valid and pix_ready
    high and return one LineResult per line.

    lines is a list of (line_number, pixels, bank_sets). Each pixel is a
    tuple of (set, block) pairs, one per distinct block of its quad, and
    bank_sets gives the set that each bank reads; both are empty for a
    background pixel.

    Every replacement of a valid line is checked against the pixels past
    the compare and not yet past the hit decision, and ProtectionError is
    raised if one of them uses it. stats, if given, receives the largest
    window seen at an admitted compare and the number of checks.
    """
    rng = random.Random(seed)
    latency_min = pipeline.fill_latency_min
    latency_max = pipeline.fill_latency_max
    front = pipeline.front_cycles
    issue_delay = pipeline.store_cycles + 1
    to_decision = pipeline.read_to_decision
    store_limit = pipeline.store_limit
    tag_queue_depth = pipeline.tag_write_queue
    fill_queue_depth = pipeline.fill_request_queue
    epoch_shift = pipeline.epoch_shift
    epoch_mask = (1 << pipeline.epoch_bits) - 1

    # ------------------------------------------------------------------
    # Pixel stream
    # ------------------------------------------------------------------
    stream = []
    reads = []
    line_of = []
    results = []
    for index, (number, pixels, bank_sets) in enumerate(lines):
        stream.extend(pixels)
        reads.extend(bank_sets)
        line_of.extend([index] * len(pixels))
        results.append(LineResult(number, len(pixels)))
    measured = len(stream)
    stream.extend([()] * (trailing_pixels + front + 4))
    reads.extend([()] * (trailing_pixels + front + 4))
    line_of.extend([len(lines)] * (trailing_pixels + front + 4))
    total = len(stream)
    first_accept = [None] * len(lines)
    last_accept = [None] * len(lines)
    spill = LineResult(-1, 0)

    # ------------------------------------------------------------------
    # Tag and data state, one entry per set and way
    # ------------------------------------------------------------------
    tag_block = [-1] * (SETS * WAYS)
    tag_epoch = [0] * (SETS * WAYS)
    tag_generation = [0] * (SETS * WAYS)
    data_generation = [0] * (SETS * WAYS)
    data_written = [-1] * (SETS * WAYS)

    port_a_reuse = pipeline.port_a_reuse
    last_read = [-1] * 4
    tag_queue = deque()
    fill_queue = deque()
    responses = []
    request_count = 0

    protection = pipeline.protection
    if protection not in ("epoch", "vectors", "epoch-vectors", "exact"):
        raise ValueError(protection)
    exact_protection = protection == "exact"
    epoch_in_flops = pipeline.epoch_in_flops
    epoch_refresh = protection in ("epoch", "epoch-vectors") and not epoch_in_flops
    merge_tag_writes = pipeline.merge_tag_writes
    vector_protection = protection == "vectors"
    users = [0] * (SETS * WAYS)

    # Recently-used vectors, one bit per set and way
    use_vectors = protection in ("vectors", "epoch-vectors")
    epoch_vectors = protection == "epoch-vectors"
    vector_count = pipeline.vector_count
    vector_period = pipeline.vector_period
    vector_gating = pipeline.vector_gating
    vectors = [bytearray(SETS * WAYS) for _ in range(vector_count)]
    vector_owner = list(range(vector_count))
    current = 0
    largest_window = 0
    checked = 0
    needs = [None] * total
    compared_at = [0] * total

    accepted = 0
    compared = 0
    retired = 0
    next_issue = 0
    store_leave = 0
    in_flight = deque()
    replaying = False
    stall_before = False
    cycle = 0

    while accepted < measured:
        cycle += 1
        hold = stall_before

        # Fill response, one per cycle, written on the next edge
        if responses and responses[0][0] <= cycle:
            _, _, way_index, generation = heapq.heappop(responses)
            data_generation[way_index] = generation
            data_written[way_index] = cycle + 1

        # Texel read issue
        if replaying:
            in_flight.append((retired, cycle))
        elif next_issue < compared and compared_at[next_issue] + issue_delay <= cycle:
            in_flight.append((next_issue, cycle))
            next_issue += 1
            if next_issue > store_leave:
                store_leave = next_issue

        # Hit decision at the head
        if in_flight and in_flight[0][1] + to_decision == cycle:
            pixel, issued = in_flight[0]
            ready = True
            for way_index, generation in needs[pixel]:
                if data_generation[way_index] != generation or data_written[way_index] >= issued:
                    ready = False
                    break
            if ready:
                for way_index, _ in needs[pixel]:
                    users[way_index] -= 1
                needs[pixel] = None
                retired += 1
                if replaying:
                    in_flight.clear()
                    replaying = False
                    next_issue = retired
                else:
                    in_flight.popleft()
            elif replaying:
                in_flight.popleft()
            else:
                # Younger reads are discarded and read again from the
                # record buffer once the head matches.
                in_flight.clear()
                replaying = True
                next_issue = retired + 1
                owner = line_of[pixel]
                (results[owner] if owner < len(results) else spill).replays += 1

        # Port A reads of the pixel entering the probe
        port_a = ()
        reading = accepted - front + 1
        if not hold and 0 <= reading < total:
            port_a = reads[reading]
            if port_a_reuse and port_a:
                # A bank whose set is unchanged keeps its registered word,
                # which forwarding keeps current, and does not read.
                fresh = tuple(port_a[bank] for bank in range(4) if port_a[bank] != last_read[bank])
                last_read[:] = port_a
                port_a = fresh

        # Tag write on port B, never to a set that port A reads this edge
        tag_queue_before = len(tag_queue)
        fill_queue_before = len(fill_queue)
        if tag_queue and tag_queue[0] not in port_a:
            tag_queue.popleft()

        # Fill request accepted by the frame-store controller
        if fill_queue:
            way_index, generation = fill_queue.popleft()
            due = cycle + rng.randint(latency_min, latency_max)
            request_count += 1
            heapq.heappush(responses, (due, request_count, way_index, generation))

        # Probe compare
        stall = False
        if compared < accepted - front:
            pixel = compared
            blocks = stream[pixel]
            owner = results[line_of[accepted]] if accepted < measured else spill
            cause = None
            if compared - store_leave >= store_limit:
                cause = "store_full"
            elif blocks:
                epoch = (pixel >> epoch_shift) & epoch_mask
                newest = compared - 1
                if retired > newest:
                    window_low = -1
                    window_span = -1
                else:
                    window_low = (retired >> epoch_shift) & epoch_mask
                    window_span = (newest >> epoch_shift) - (retired >> epoch_shift)
                window_open = retired <= newest
                if vector_protection:
                    if vector_gating:
                        # A vector protects only while the window holds a
                        # pixel of its period.
                        live = [retired // vector_period <= owner_period <= newest // vector_period
                                for owner_period in vector_owner]
                    else:
                        live = [True] * vector_count
                plan = []
                writes = 0
                misses = 0
                for set_index, block in blocks:
                    base = set_index * WAYS
                    if tag_block[base] == block:
                        hit_way = base
                    elif tag_block[base + 1] == block:
                        hit_way = base + 1
                    else:
                        hit_way = -1
                    if hit_way >= 0:
                        if epoch_refresh and tag_epoch[hit_way] != epoch:
                            plan.append((hit_way, set_index, 0))
                            writes += 1
                        else:
                            plan.append((hit_way, set_index, -1))
                        continue
                    victim = -1
                    victim_age = -1
                    for way_index in (base, base + 1):
                        if tag_block[way_index] < 0:
                            victim = way_index
                            break
                        if vector_protection:
                            age = 2
                            for number in range(vector_count):
                                if vectors[number][way_index]:
                                    if window_open and live[number]:
                                        age = -1
                                        break
                                    age = min(age, 0 if number == current else 1)
                            if age < 0:
                                continue
                        else:
                            stored = tag_epoch[way_index]
                            if exact_protection:
                                if users[way_index]:
                                    continue
                                age = (epoch - stored) & epoch_mask
                            elif epoch_vectors and not any(vector[way_index] for vector in vectors):
                                # Unused for a whole vector period, so its
                                # epoch may alias and is ignored.
                                age = epoch_mask + 1
                            elif window_span >= 0 and ((stored - window_low) & epoch_mask) <= window_span:
                                continue
                            else:
                                age = (epoch - stored) & epoch_mask
                        if age > victim_age:
                            victim = way_index
                            victim_age = age
                    if victim < 0:
                        cause = "no_free_way"
                        break
                    plan.append((victim, set_index, 1))
                    writes += 1
                    misses += 1
                if cause is None:
                    entries = writes
                    if merge_tag_writes:
                        entries = sum(1 for _, set_index, kind in plan if kind >= 0 and set_index not in tag_queue)
                    if tag_queue_before + entries > tag_queue_depth:
                        cause = "tag_write_queue"
                    elif fill_queue_before + misses > fill_queue_depth:
                        cause = "fill_request_queue"
                if cause is None:
                    window = compared - retired
                    if window > largest_window:
                        largest_window = window
                    record = []
                    for way_index, set_index, kind in plan:
                        if kind == 1 and tag_block[way_index] >= 0:
                            checked += 1
                            if users[way_index]:
                                raise ProtectionError(
                                    "pixel %d evicts set %d way %d, used by %d pixels of the window "
                                    "(%d pixels, cycle %d)" % (pixel, set_index, way_index & 1,
                                                               users[way_index], window, cycle))
                            line_result = results[line_of[pixel]] if line_of[pixel] < len(results) else spill
                            line_result.evictions += 1
                        if kind == 1:
                            tag_block[way_index] = blocks[len(record)][1]
                            tag_generation[way_index] += 1
                            fill_queue.append((way_index, tag_generation[way_index]))
                        if kind >= 0:
                            tag_epoch[way_index] = epoch
                            if not (merge_tag_writes and set_index in tag_queue):
                                tag_queue.append(set_index)
                        elif exact_protection or epoch_in_flops:
                            # The way is marked for the victim choice without
                            # spending a tag write.
                            tag_epoch[way_index] = epoch
                        record.append((way_index, tag_generation[way_index]))
                        users[way_index] += 1
                        if use_vectors:
                            vectors[current][way_index] = 1
                    needs[pixel] = record
                    line_result = results[line_of[pixel]] if line_of[pixel] < len(results) else spill
                    line_result.fills += misses
                    line_result.tag_writes += writes
                    line_result.refreshes += writes - misses
            if cause is None:
                if not blocks:
                    needs[pixel] = ()
                compared_at[pixel] = cycle
                compared += 1

                # Vector turnover as the compare count reaches a period
                if use_vectors and compared % vector_period == 0:
                    current = (compared // vector_period) % vector_count
                    vectors[current] = bytearray(SETS * WAYS)
                    vector_owner[current] = compared // vector_period
            else:
                stall = True
                owner.stalls[cause] += 1

        # Raster input
        if not hold and accepted < total:
            index = line_of[accepted]
            if index < len(lines):
                if first_accept[index] is None:
                    first_accept[index] = cycle
                last_accept[index] = cycle
            accepted += 1

        stall_before = stall

    for index, result in enumerate(results):
        result.cycles = last_accept[index] - first_accept[index] + 1
        result.start = first_accept[index]
    if stats is not None:
        stats["largest_window"] = max(stats.get("largest_window", 0), largest_window)
        stats["checked"] = stats.get("checked", 0) + checked
    return results
