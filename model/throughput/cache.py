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

    # Pixels from the one in the compare to the one in the quad stage, whose
    # tag reads meet the write in the port B stage, while the front queue
    # holds no pixel beyond the lookup's
    read_distance: int = 4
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

    # Under epoch-vectors, a way with neither vector bit set counts as free
    # only while the window holds at most this many pixels (0: always)
    stale_window: int = 0

    # Epochs held in flip-flops and marked by every use, so hits write no tag
    epoch_in_flops: bool = False

    # A tag write to a set already queued joins that entry
    merge_tag_writes: bool = False

    # Frame store response order among the responses due: due (earliest
    # due first) or oldest (earliest request first)
    fill_order: str = "due"

    # Fully associative lines in flip-flops beside the sets, taken by a miss
    # that finds no free way and protected while their last user is in the
    # window
    overflow_lines: int = 0

    # Each overflow line takes the code {~stamp, way, set} of a way of its
    # own set for its fill tag and records, so that neither needs a further
    # bit. That way is not allocated while the line's last user is in the
    # window, and its allocation frees the line.
    overflow_borrows_code: bool = False

    # A port A read that meets the port B write at the macro: write_wait
    # keeps the write at the queue head, read_hold holds the pixel one cycle
    # in the issue stage and reads again, and stage_keep keeps the write in
    # the port B stage for up to stage_keep_limit cycles before it holds
    port_conflict: str = "read_hold"
    stage_keep_limit: int = 3


STALL_CAUSES = ("no_free_way", "tag_write_queue", "fill_request_queue", "store_full", "read_hold")
PORT_CONFLICTS = ("write_wait", "read_hold", "stage_keep")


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
    overflows: int = 0
    start: int = 0

    @property
    def rate(self):
        return self.pixels / self.cycles if self.cycles else 0.0


def simulate(lines, pipeline=Pipeline(), seed=1, trailing_pixels=64, stats=None, stall_log=None):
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

    stall_log, if given, receives one entry per cycle of no-way stall:
    (cycle, pixel, set, window, ways), where ways holds (line, epoch, users,
    last user) for each way of the set.
    """
    rng = random.Random(seed)
    latency_min = pipeline.fill_latency_min
    latency_max = pipeline.fill_latency_max
    front = pipeline.front_cycles
    read_distance = pipeline.read_distance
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
    # Tag and data state, one entry per set and way, then the overflow
    # ------------------------------------------------------------------
    overflow_base = SETS * WAYS
    overflow = range(overflow_base, overflow_base + pipeline.overflow_lines)
    slots = overflow_base + pipeline.overflow_lines
    tag_block = [-1] * slots
    tag_epoch = [0] * slots
    tag_generation = [0] * slots
    data_generation = [0] * slots
    data_written = [-1] * slots
    last_user = [-1] * slots
    borrows_code = pipeline.overflow_borrows_code
    borrowed_way = [-1] * slots

    port_a_reuse = pipeline.port_a_reuse
    last_read = [-1] * 4
    port_conflict = pipeline.port_conflict
    if port_conflict not in PORT_CONFLICTS:
        raise ValueError(port_conflict)
    keep_limit = pipeline.stage_keep_limit
    staged = None
    kept = 0
    unread = ()
    tag_queue = deque()
    fill_queue = deque()
    responses = []
    due_responses = []
    oldest_first = pipeline.fill_order == "oldest"
    if pipeline.fill_order not in ("due", "oldest"):
        raise ValueError(pipeline.fill_order)
    request_count = 0

    protection = pipeline.protection
    if protection not in ("epoch", "vectors", "epoch-vectors", "exact"):
        raise ValueError(protection)
    exact_protection = protection == "exact"
    epoch_in_flops = pipeline.epoch_in_flops
    epoch_refresh = protection in ("epoch", "epoch-vectors") and not epoch_in_flops
    merge_tag_writes = pipeline.merge_tag_writes
    vector_protection = protection == "vectors"
    users = [0] * slots

    # Recently-used vectors, one bit per set and way
    use_vectors = protection in ("vectors", "epoch-vectors")
    epoch_vectors = protection == "epoch-vectors"
    vector_count = pipeline.vector_count
    vector_period = pipeline.vector_period
    vector_gating = pipeline.vector_gating
    stale_window = pipeline.stale_window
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
        hold = stall_before or bool(unread)

        # Fill response, one per cycle, written on the next edge
        if oldest_first:
            while responses and responses[0][0] <= cycle:
                due, count, way_index, generation = heapq.heappop(responses)
                heapq.heappush(due_responses, (count, due, way_index, generation))
            if due_responses:
                _, _, way_index, generation = heapq.heappop(due_responses)
                data_generation[way_index] = generation
                data_written[way_index] = cycle + 1
        elif responses and responses[0][0] <= cycle:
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

        # Port A reads of the pixel entering the issue stage, or of the
        # pixel held there
        banks = ()
        reading = accepted - front - 1 + read_distance
        if hold:
            banks = unread
        elif 0 <= reading < total and reads[reading]:
            banks = tuple(enumerate(reads[reading]))
        if port_a_reuse:
            # A bank whose set is unchanged keeps its registered word,
            # which forwarding keeps current, and does not read.
            banks = tuple((bank, set_index) for bank, set_index in banks if last_read[bank] != set_index)

        # Tag write on port B, never to a set that port A reads this edge
        tag_queue_before = len(tag_queue)
        fill_queue_before = len(fill_queue)
        unread = ()
        if port_conflict == "write_wait":
            if tag_queue and all(set_index != tag_queue[0] for _, set_index in banks):
                tag_queue.popleft()
        else:
            # staged is the set of the write in the port B stage, which the
            # macros write at the edge at which these reads reach them.
            meeting = tuple(entry for entry in banks if entry[1] == staged)
            if meeting and port_conflict == "stage_keep" and kept < keep_limit:
                kept += 1
            else:
                if meeting:
                    unread = meeting
                    banks = tuple(entry for entry in banks if entry[1] != staged)
                    (results[line_of[accepted]] if accepted < measured else spill).stalls["read_hold"] += 1
                kept = 0
                staged = tag_queue.popleft() if tag_queue else None
        for bank, set_index in banks:
            last_read[bank] = set_index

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
                # Plan entries (way, set, kind): kind -1 hit, 0 refresh,
                # 1 fill into a way, 2 fill into an overflow line
                plan = []
                lender = {}
                writes = 0
                misses = 0
                taken = []
                wanted = [block for _, block in blocks]
                for set_index, block in blocks:
                    base = set_index * WAYS
                    if tag_block[base] == block:
                        hit_way = base
                    elif tag_block[base + 1] == block:
                        hit_way = base + 1
                    else:
                        hit_way = -1
                        for way_index in overflow:
                            if tag_block[way_index] == block:
                                hit_way = way_index
                    if hit_way >= overflow_base:
                        taken.append(hit_way)
                        plan.append((hit_way, set_index, -1))
                        continue
                    if hit_way >= 0:
                        if epoch_refresh and tag_epoch[hit_way] != epoch:
                            plan.append((hit_way, set_index, 0))
                            writes += 1
                        else:
                            plan.append((hit_way, set_index, -1))
                        continue
                    victim = -1
                    victim_age = -1
                    pinned = ()
                    if borrows_code and window_open:
                        pinned = [borrowed_way[line_index] for line_index in overflow
                                  if tag_block[line_index] >= 0 and last_user[line_index] >= retired]
                    for way_index in (base, base + 1):
                        if way_index in pinned:
                            continue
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
                                # epoch may alias and is ignored. That period
                                # may be shorter than the window, and the way
                                # then stays protected until the window shrinks.
                                if stale_window and compared - retired > stale_window:
                                    continue
                                age = epoch_mask + 1
                            elif window_span >= 0 and ((stored - window_low) & epoch_mask) <= window_span:
                                continue
                            else:
                                age = (epoch - stored) & epoch_mask
                        if age > victim_age:
                            victim = way_index
                            victim_age = age
                    if victim < 0:
                        # Overflow line: invalid first, then the one whose
                        # last user left the window longest ago
                        for way_index in overflow:
                            if way_index in taken or tag_block[way_index] in wanted:
                                continue
                            if window_open and last_user[way_index] >= retired:
                                continue
                            if tag_block[way_index] < 0:
                                victim = way_index
                                break
                            if victim < 0 or last_user[way_index] < last_user[victim]:
                                victim = way_index
                        if victim >= 0 and borrows_code:
                            # The way used last stays protected longest
                            free = [way_index for way_index in (base, base + 1) if way_index not in pinned]
                            if free:
                                lender[victim] = max(free, key=lambda way_index: last_user[way_index])
                            else:
                                victim = -1
                        if victim >= 0:
                            taken.append(victim)
                            plan.append((victim, set_index, 2))
                            misses += 1
                            continue
                    if victim < 0:
                        cause = "no_free_way"
                        if stall_log is not None:
                            stall_log.append((cycle, pixel, set_index, compared - retired,
                                              tuple((tag_block[way_index], tag_epoch[way_index], users[way_index],
                                                     last_user[way_index]) for way_index in (base, base + 1))))
                        break
                    plan.append((victim, set_index, 1))
                    writes += 1
                    misses += 1
                if cause is None:
                    entries = writes
                    if merge_tag_writes:
                        entries = sum(1 for _, set_index, kind in plan if kind in (0, 1) and set_index not in tag_queue)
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
                        if kind >= 1 and tag_block[way_index] >= 0:
                            checked += 1
                            if users[way_index]:
                                place = ("overflow line %d" % (way_index - overflow_base) if kind == 2
                                         else "set %d way %d" % (set_index, way_index & 1))
                                raise ProtectionError(
                                    "pixel %d evicts %s, used by %d pixels of the window "
                                    "(%d pixels, cycle %d)" % (pixel, place, users[way_index], window, cycle))
                            line_result = results[line_of[pixel]] if line_of[pixel] < len(results) else spill
                            line_result.evictions += 1
                        if borrows_code and kind >= 1:
                            # The line that held this code, or the way's
                            # own code, is no longer in use and is freed.
                            code = lender[way_index] if kind == 2 else way_index
                            for line_index in overflow:
                                if borrowed_way[line_index] == code:
                                    if users[line_index]:
                                        raise ProtectionError(
                                            "pixel %d frees overflow line %d, used by %d pixels of the window"
                                            % (pixel, line_index - overflow_base, users[line_index]))
                                    borrowed_way[line_index] = -1
                                    tag_block[line_index] = -1
                            if kind == 2:
                                borrowed_way[way_index] = code
                        if kind >= 1:
                            tag_block[way_index] = blocks[len(record)][1]
                            tag_generation[way_index] += 1
                            fill_queue.append((way_index, tag_generation[way_index]))
                        if kind == 2:
                            line_result = results[line_of[pixel]] if line_of[pixel] < len(results) else spill
                            line_result.overflows += 1
                        elif kind >= 0:
                            tag_epoch[way_index] = epoch
                            if not (merge_tag_writes and set_index in tag_queue):
                                tag_queue.append(set_index)
                        elif exact_protection or epoch_in_flops:
                            # The way is marked for the victim choice without
                            # spending a tag write.
                            tag_epoch[way_index] = epoch
                        record.append((way_index, tag_generation[way_index]))
                        last_user[way_index] = pixel
                        users[way_index] += 1
                        if use_vectors and way_index < overflow_base:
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
