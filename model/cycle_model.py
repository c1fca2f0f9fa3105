# Drava-TRG arbiter and reorder cycle model

from dataclasses import dataclass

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

STALL_LIMIT = 200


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
             reorder_depth=REORDER_DEPTH, credit_cap=CREDIT_CAP):
    """Catch-up scan over a record with one crossing in every block.

    With `streaming` a word arrives in every cycle, so the write point moves
    half a block per cycle, the scan ends when it reaches it and the live
    search takes the blocks after that. Blocks written after the arming have a
    crossing only with `live_edges`. Without `streaming` the write counter
    stands still.

    The arbiter excludes the pair of the word in the input register, which is
    written in the cycle of the read, only while that word is valid.
    `exclude_idle` excludes the pair of the next word in sequence even while
    no word comes, as the ring did when it wrote two cycles after the input
    register. A `credit_cap` of None bounds grants by the retire pointer of
    the cycle before instead of the credit.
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
            excluded = pair_of_word(next_word - 1)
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

        # scan one entry of two blocks when the queue has room
        write_point = next_word // 2
        if scanning and scan_block + 2 > write_point:
            scanning = False
            live_block = scan_block
            scan_end_cycle = cycle
        if scanning and pending + 2 <= QUEUE_DEPTH:
            entries = []
            for block in (scan_block, scan_block + 1):
                if block >= written_blocks and not live_edges:
                    continue
                entries.append((next_seq, block))
                block_of[next_seq] = block
                next_seq += 1
            if entries:
                arriving.append((cycle + SEARCH_DELAY, entries))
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
                arriving.append((cycle + SEARCH_DELAY, [(next_seq, block)]))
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
