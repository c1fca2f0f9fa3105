# Drava-TRG arbiter and reorder cycle model

from dataclasses import dataclass, replace

QUEUE_DEPTH = 32
VISIBLE = 4
REORDER_DEPTH = 16
PAIRS = 4
CATCHUP_SPAN = 960
BLOCK_SAMPLES = 32

# A grant decided in cycle t passes the grant register, pair address register,
# SRAM, engine input register, two engine stages and the reorder write, so
# retirement resolves it in cycle t + 7.
RESULT_DELAY = 7

# Retirement registers a credit of the retire pointer plus the run at its head
# of results that are present or written at the next edge, capped here. Every
# result of that run is present from cycle t, when the arbiter uses the credit,
# and at least one retires per cycle, so a run of six has retired by the end of
# cycle t + 5, before the slot write that a grant of cycle t makes.
CREDIT_CAP = RESULT_DELAY - 1

# The candidate test and queue entry add two cycles after a scan read.
SEARCH_DELAY = 2

# A block's last word passes the word extrema, block combine, candidate test
# and queue entry stages before the grant register takes it.
GRANT_STAGES = 5

# A grant reaches the banks through the pair address register.
READ_STAGES = 2

# A word reaches the banks through the ring's write stage and the pair address
# register.
WRITE_STAGES = 3

# Sample select, reciprocal, multiply, assembly and the output register follow
# the resolution register.
TAIL_STAGES = 4

STALL_LIMIT = 200


@dataclass(frozen=True)
class Depths:
    grant: int = GRANT_STAGES
    read: int = READ_STAGES
    write: int = WRITE_STAGES
    search: int = SEARCH_DELAY
    result: int = RESULT_DELAY
    tail: int = TAIL_STAGES

    @classmethod
    def parse(cls, text):
        values = [int(value) for value in text.split(",")]
        if len(values) != 6:
            raise ValueError(f"six depths A,R,W,SEARCH,RESULT,TAIL are needed, not {text!r}")
        return cls(*values)

    @property
    def write_distance(self):
        return (self.grant + self.read - self.write) % 8

    def text(self):
        return ",".join(str(value) for value in (self.grant, self.read, self.write, self.search,
                                                  self.result, self.tail))


DEPTHS_1_X = Depths()

# Release 2.0 keeps the arbitration depths of 1.x and adds one tail stage.
DEPTHS_2_0 = replace(DEPTHS_1_X, tail=TAIL_STAGES + 1)


@dataclass
class Latency:
    cycles: int
    wait: int


def live_latency(depths, block, streaming=True, exclusion=True):
    """Latency of one isolated live candidate, from the input register edge of
    its last word to the output register edge of its event, both counted.

    Word w is taken at input register edge w, and the stream stops after the
    block's last word unless `streaming`. The arbiter holds the candidate back
    while the banks write a valid word of its pair at the read edge.
    """
    last_word = 2 * block + 1
    ready_edge = last_word + depths.grant

    # list the bank writes by edge
    final_word = ready_edge + depths.read + 16 if streaming else last_word
    written = {word + depths.write: word for word in range(final_word + 1)}

    # offer the grant until its read meets no write of the same pair
    for grant_edge in range(ready_edge, ready_edge + 16):
        read_edge = grant_edge + depths.read
        if read_edge < last_word + depths.write:
            raise ValueError(f"depths {depths.text()} read block {block} before its last word is written")
        word = written.get(read_edge)
        if not exclusion or word is None or pair_of_word(word) != pair_of_block(block):
            break
    else:
        raise ValueError(f"depths {depths.text()} never grant block {block}")

    # resolve and send the event
    output_edge = grant_edge + depths.result + depths.tail
    return Latency(output_edge - last_word + 1, grant_edge - ready_edge)


def latency_by_phase(depths, exclusion=True):
    """Uncontended latency for blocks 8 to 15 with the stream running and stopped."""
    phases = range(8, 16)
    running = [live_latency(depths, block, True, exclusion) for block in phases]
    stopped = [live_latency(depths, block, False, exclusion) for block in phases]
    return running, stopped


@dataclass
class ScanResult:
    engines: int
    holdoff: int
    streaming: bool
    scan_crossings: int
    scan_cycles: int
    live_crossings: int
    total_cycles: int
    steady_rate: float
    first_to_last: float
    deadlock: bool
    max_reorder_span: int
    grants_blocked_by_write: int

    @property
    def per_kcycle(self):
        return 1000.0 * self.scan_crossings / self.scan_cycles if self.scan_cycles else 0.0

    @property
    def total_per_kcycle(self):
        crossings = self.scan_crossings + self.live_crossings
        return 1000.0 * crossings / self.total_cycles if self.total_cycles else 0.0


def pair_of_block(block):
    return block % PAIRS


def pair_of_word(word):
    return (word // 2) % PAIRS


def run_scan(engines, holdoff=0, streaming=False, written_blocks=1040, exclude_idle=False,
             live_edges=True, run_cycles=2000, result_delay=RESULT_DELAY,
             reorder_depth=REORDER_DEPTH, credit_cap=CREDIT_CAP, search_delay=SEARCH_DELAY,
             read_stages=READ_STAGES, write_stages=WRITE_STAGES, half_entries=True):
    """Catch-up scan over a record with one crossing in every block.

    With `streaming` a word arrives in every cycle, so the write point moves
    half a block per cycle, the scan ends when it reaches it and the live
    search takes the blocks after that. Blocks written after the arming have a
    crossing only with `live_edges`. Without `streaming` the write counter
    stands still.

    The arbiter excludes the pair of the word that the banks write at the read
    edge of its grants, only while that word is valid. At the depths of 1.x
    this is the word in the input register.
    `exclude_idle` excludes the pair of the next word in sequence even while
    no word comes, as the ring did when it wrote two cycles after the input
    register. A `credit_cap` of None bounds grants by the retire pointer of
    the cycle before instead of the credit.
    Without `half_entries` the scan takes whole entries only, and a stopped
    stream at an odd write point leaves the block below it unsearched.
    """
    next_word = 2 * written_blocks
    scan_block = max(0, written_blocks - CATCHUP_SPAN) & ~1
    scanning = True
    live_block = None

    queue = []
    arriving = []
    results = {}
    block_of = {}
    next_seq = 0
    retire_seq = 0
    retire_seen = 0
    credit = 0
    scan_retire_cycles = []
    live_retired = 0
    max_span = 0
    blocked_by_write = 0
    stall = 0
    cycle = 0
    deadlock = False

    while True:
        # stop when drained
        idle = not queue and not arriving and not results and retire_seq == next_seq
        if idle and not scanning and not streaming:
            break
        if streaming and cycle >= run_cycles:
            break
        if stall > STALL_LIMIT:
            deadlock = True
            break
        progress = False

        # check each slot write against the unretired results
        for sequence, ready in results.items():
            if ready == cycle + 1:
                assert sequence - reorder_depth < retire_seq, "reorder slot overwritten"

        # register the credit from the run at the head
        run = 0
        while run < (credit_cap or 0) and results.get(retire_seq + run, cycle + 2) <= cycle + 1:
            run += 1
        credit_next = retire_seq + run

        # retire in order, the second only when holdoff cannot reach it
        first_block = None
        for lane in range(2):
            ready = results.get(retire_seq)
            if ready is None or ready > cycle:
                break
            block = block_of[retire_seq]
            if lane == 1 and BLOCK_SAMPLES * (block - first_block) < 31 + holdoff:
                break
            first_block = block
            del results[retire_seq]
            retire_seq += 1
            if live_block is not None and block >= live_block:
                live_retired += 1
            else:
                scan_retire_cycles.append(cycle)
            progress = True

        # grant from the oldest four against the credit
        bound = retire_seen if credit_cap is None else credit
        if exclude_idle:
            excluded = pair_of_word(next_word)
        elif streaming:
            # The banks write at the read edge of this cycle's grants the word
            # R - W + 1 after the one in the input register (next_word - 1).
            excluded = pair_of_word(next_word + read_stages - write_stages)
        else:
            excluded = None
        used_pairs = set()
        grants = []
        for sequence, block in queue[:VISIBLE]:
            if len(grants) == engines:
                break
            pair = pair_of_block(block)
            if pair == excluded:
                blocked_by_write += 1
                continue
            if pair in used_pairs or sequence - bound >= reorder_depth:
                continue
            grants.append((sequence, block))
            used_pairs.add(pair)
        for sequence, block in grants:
            queue.remove((sequence, block))
            results[sequence] = cycle + result_delay
            progress = True
        if results:
            max_span = max(max_span, max(results) - retire_seq + 1)

        # enter candidates whose test is done
        for entry in [entry for entry in arriving if entry[0] == cycle]:
            queue.extend(entry[1])
            arriving.remove(entry)
        pending = len(queue) + sum(len(entries) for _, entries in arriving)

        # end the scan at the write point
        write_point = next_word // 2
        if scanning and scan_block >= write_point:
            scanning = False
            live_block = scan_block
            scan_end_cycle = cycle

        # test the first block of the last entry alone while its second block is incomplete and not ending
        block_ending = streaming and next_word % 2 == 1
        if not half_entries and scanning and scan_block + 1 == write_point:
            scanning = False
            live_block = scan_block
            scan_end_cycle = cycle
        if scanning and scan_block + 1 == write_point and not block_ending and pending + 2 <= QUEUE_DEPTH:
            if live_edges or scan_block < written_blocks:
                block_of[next_seq] = scan_block
                arriving.append((cycle + search_delay, [(next_seq, scan_block)]))
                next_seq += 1
            scan_block += 1
            scanning = False
            live_block = scan_block
            scan_end_cycle = cycle
            progress = True

        # scan one entry of two blocks when the queue has room
        if scanning and scan_block + 2 <= write_point and pending + 2 <= QUEUE_DEPTH:
            entries = []
            for block in (scan_block, scan_block + 1):
                if block >= written_blocks and not live_edges:
                    continue
                entries.append((next_seq, block))
                block_of[next_seq] = block
                next_seq += 1
            if entries:
                arriving.append((cycle + search_delay, entries))
            scan_block += 2
            progress = True

        # take live blocks after the hand-over
        if streaming and not scanning:
            new_blocks = [block for block in range(live_block, write_point)
                          if block not in block_of.values()] if cycle == scan_end_cycle else []
            if next_word % 2 == 1:
                new_blocks.append(next_word // 2)
            for block in new_blocks:
                if not live_edges:
                    continue
                block_of[next_seq] = block
                arriving.append((cycle + search_delay, [(next_seq, block)]))
                next_seq += 1
                progress = True

        # advance the write counter
        if streaming:
            next_word += 1
        retire_seen = retire_seq
        credit = credit_next
        waiting = queue or arriving or results or scanning
        stall = 0 if progress or not waiting else stall + 1
        cycle += 1

    scan_cycles = scan_retire_cycles[-1] + 1 if scan_retire_cycles else cycle
    middle = scan_retire_cycles[len(scan_retire_cycles) // 4:3 * len(scan_retire_cycles) // 4]
    steady = 0.0
    if len(middle) > 1 and middle[-1] > middle[0]:
        steady = (len(middle) - 1) / (middle[-1] - middle[0])
    first_to_last = 0.0
    if len(scan_retire_cycles) > 1 and scan_retire_cycles[-1] > scan_retire_cycles[0]:
        first_to_last = 1000.0 * (len(scan_retire_cycles) - 1) / (scan_retire_cycles[-1] - scan_retire_cycles[0])
    return ScanResult(engines, holdoff, streaming, len(scan_retire_cycles), scan_cycles,
                      live_retired, cycle, steady, first_to_last, deadlock, max_span, blocked_by_write)
