# Drava-TRG event model

import random
import sys
from dataclasses import dataclass, replace
from fractions import Fraction

BLOCK_SAMPLES = 32
WORD_SAMPLES = 16
CATCHUP_SPAN = 960
END_MARKER = (1 << 64) - 1

DISARMED = 0
RISE_ARMED = 1
FALL_ARMED = 2


@dataclass(frozen=True)
class Config:
    enable: bool = False
    rise_en: bool = True
    fall_en: bool = False
    level: int = 0x80
    hyst: int = 4
    holdoff: int = 0

    @classmethod
    def from_registers(cls, ctrl, level, holdoff):
        return cls(
            enable=bool(ctrl & 1),
            rise_en=bool(ctrl & 2),
            fall_en=bool(ctrl & 4),
            level=level & 0xFF,
            hyst=(level >> 8) & 0xFF,
            holdoff=holdoff & 0xFFFFFF,
        )

    def registers(self):
        ctrl = int(self.enable) | (int(self.rise_en) << 1) | (int(self.fall_en) << 2)
        return ctrl, self.level | (self.hyst << 8), self.holdoff


@dataclass(frozen=True)
class Segment:
    """Blocks searched under one configuration, from one arming or commit to the next."""

    first_block: int
    end_block: int
    config: Config
    live_from: int
    after_skip: bool = False


@dataclass(frozen=True)
class Event:
    sample: int
    fraction: int
    rising: bool
    catchup: bool = False
    loss: bool = False
    index: int = 0

    def word(self):
        value = self.sample & ((1 << 48) - 1)
        value |= (self.fraction & 0x3F) << 48
        value |= int(self.rising) << 54
        value |= int(not self.rising) << 55
        value |= int(self.catchup) << 56
        value |= int(self.loss) << 57
        return value


def decode_event(word):
    return Event(
        sample=word & ((1 << 48) - 1),
        fraction=(word >> 48) & 0x3F,
        rising=bool((word >> 54) & 1),
        catchup=bool((word >> 56) & 1),
        loss=bool((word >> 57) & 1),
    )


# Sample and word packing

def words_to_samples(words):
    samples = []
    for word in words:
        for k in range(WORD_SAMPLES):
            samples.append((word >> (8 * k)) & 0xFF)
    return samples


def samples_to_words(samples):
    words = []
    for start in range(0, len(samples) - len(samples) % WORD_SAMPLES, WORD_SAMPLES):
        word = 0
        for k in range(WORD_SAMPLES):
            word |= samples[start + k] << (8 * k)
        words.append(word)
    return words


# Arming and commits

def arm_start_block(written_blocks):
    return max(0, written_blocks - CATCHUP_SPAN) & ~1


def resume_block(stop_block, written_blocks):
    """First block of a commit while armed, and whether blocks are skipped.

    The scan resumes where the search stopped, but never below the arming
    start at the write point of the resume.
    """
    first = arm_start_block(written_blocks)
    if stop_block < first:
        return first, True
    return stop_block, False


def segments_from_commits(commits, block_count):
    """Turn (block W, Config) commits, in order, into searched segments.

    W is the first block not yet complete when the commit takes effect, and the
    stream is taken to be paused there, so the live search takes over at W.
    An armed search stops only at an even block, so the old values also cover
    block W when W is odd. A commit may name a third value, the write point
    when the scan resumes after the drain, which the stream has reached by
    then. A resume more than 960 blocks behind it starts at the arming start,
    and the skip sets the loss flag of the next event.
    """
    segments = []
    armed_from = None
    armed_config = None
    for block, config, *resume in commits:
        if armed_from is not None:
            block += block % 2
            segments.append(Segment(armed_from[0], block, armed_config, armed_from[1], armed_from[2]))
            armed_from = None
        written = resume[0] if resume else block
        if not config.enable:
            armed_config = None
            continue
        if armed_config is not None:
            first, skipped = resume_block(block, written)
        else:
            first, skipped = arm_start_block(written), False
        armed_from = (first, written, skipped)
        armed_config = config
    if armed_from is not None:
        segments.append(Segment(armed_from[0], block_count, armed_config, armed_from[1], armed_from[2]))
    return segments


# Trigger machines

def step_machines(rise_armed, fall_armed, sample, config):
    level = config.level
    rise_fired = rise_armed and sample >= level
    fall_fired = fall_armed and sample <= level
    if rise_fired:
        rise_armed = False
    if fall_fired:
        fall_armed = False
    if config.rise_en and sample < level - config.hyst:
        rise_armed = True
    if config.fall_en and sample > level + config.hyst:
        fall_armed = True
    assert not (rise_armed and fall_armed), "both machines armed"
    return rise_armed, fall_armed, rise_fired, fall_fired


def run_machine(samples, armed, config, rising):
    """One machine over a block from one entry state: fire mask and exit state."""
    enabled = config.rise_en if rising else config.fall_en
    if not enabled:
        return 0, False
    level = config.level
    mask = 0
    for index, sample in enumerate(samples):
        if rising:
            fired = armed and sample >= level
            arms = sample < level - config.hyst
        else:
            fired = armed and sample <= level
            arms = sample > level + config.hyst
        if fired:
            mask |= 1 << index
            armed = False
        if arms:
            armed = True
    return mask, armed


# Interpolation

def reciprocal_table(shift=22):
    table = [0, 0]
    for difference in range(2, 256):
        table.append(-(-(1 << shift) // difference))
    return table


RECIPROCAL = reciprocal_table()


def interpolate(previous, current, level, rising, table=RECIPROCAL, shift=22):
    """Return (step back to s(i-1), fraction) with the hardware reciprocal."""
    if rising:
        difference = current - previous
        numerator = level - previous
    else:
        difference = previous - current
        numerator = previous - level
    assert 1 <= numerator <= difference <= 255
    if numerator == difference:
        return 0, 0
    return 1, (numerator * table[difference]) >> (shift - 6)


def interpolate_exact(previous, current, level, rising):
    if rising:
        difference = current - previous
        numerator = level - previous
    else:
        difference = previous - current
        numerator = previous - level
    if numerator == difference:
        return 0, 0
    return 1, int(Fraction(64 * numerator, difference))


def make_event(samples, index, config, rising, catchup, loss, table=RECIPROCAL, exact=False):
    previous = samples[index - 1]
    current = samples[index]
    if exact:
        back, fraction = interpolate_exact(previous, current, config.level, rising)
    else:
        back, fraction = interpolate(previous, current, config.level, rising, table)
    return Event(index - back, fraction, rising, catchup, loss, index)


# Plain per-sample reference

def reference_events(samples, segments):
    """Machines on every sample, exact arithmetic, no candidate logic and no loss."""
    events = []
    block_count = len(samples) // BLOCK_SAMPLES
    for segment in segments:
        config = segment.config
        rise_armed = False
        fall_armed = False
        last_sent = None
        for block in range(segment.first_block, min(segment.end_block, block_count)):
            sent = False
            for index in range(block * BLOCK_SAMPLES, (block + 1) * BLOCK_SAMPLES):
                rise_armed, fall_armed, rise_fired, fall_fired = step_machines(
                    rise_armed, fall_armed, samples[index], config)
                if sent or not (rise_fired or fall_fired):
                    continue
                if last_sent is not None and index < last_sent + config.holdoff:
                    continue
                events.append(make_event(samples, index, config, rise_fired,
                                         block < segment.live_from, False, exact=True))
                last_sent = index
                sent = True
    return events


# Candidate model as the hardware resolves it

def block_window(samples, block):
    base = block * BLOCK_SAMPLES
    previous = samples[base - 1] if base > 0 else 0
    return [previous] + samples[base:base + BLOCK_SAMPLES]


def candidate_test(window, config):
    low = min(window)
    high = max(window)
    level = config.level
    rising = config.rise_en and low < level <= high
    falling = config.fall_en and low <= level < high
    return rising or falling


def arming_hint(block_samples, config):
    hint = None
    if config.rise_en and min(block_samples) < config.level - config.hyst:
        hint = RISE_ARMED
    if config.fall_en and max(block_samples) > config.level + config.hyst:
        assert hint is None, "non-candidate block arms both machines"
        hint = FALL_ARMED
    return hint


def engine(window, config):
    """Fire masks and exit states per machine and entry state for one block."""
    block_samples = window[1:]
    result = {}
    for rising in (True, False):
        for armed in (False, True):
            result[rising, armed] = run_machine(block_samples, armed, config, rising)
    return result


def previous_arming(sample, config):
    if config.rise_en and sample < config.level - config.hyst:
        return RISE_ARMED
    if config.fall_en and sample > config.level + config.hyst:
        return FALL_ARMED
    return DISARMED


def model_events(samples, segments, lost=(), table=RECIPROCAL):
    """Events with candidates, hints, per-state engine results and in-order retirement.

    Candidates of blocks in `lost` are dropped, as when the queue is full or the
    block is overwritten before its read.
    """
    lost = set(lost)
    events = []
    block_count = len(samples) // BLOCK_SAMPLES
    loss_pending = False
    for segment in segments:
        config = segment.config
        start = True
        after_loss = False
        hint = None
        exit_state = DISARMED
        last_sent = None
        if segment.after_skip:
            loss_pending = True
        for block in range(segment.first_block, min(segment.end_block, block_count)):
            base = block * BLOCK_SAMPLES
            window = block_window(samples, block)
            previous = window[0]

            # skip non-candidates, keep their arming
            if not candidate_test(window, config):
                block_hint = arming_hint(window[1:], config)
                if block_hint is not None:
                    hint = block_hint
                continue

            # drop lost candidates
            if block in lost:
                loss_pending = True
                after_loss = True
                start = False
                hint = None
                continue

            # resolve the entry state
            if start:
                entry = hint if hint is not None else DISARMED
            elif after_loss:
                entry = hint if hint is not None else previous_arming(previous, config)
            else:
                entry = hint if hint is not None else exit_state

            # pick this entry's fire masks
            result = engine(window, config)
            rise_mask, rise_exit = result[True, entry == RISE_ARMED]
            fall_mask, fall_exit = result[False, entry == FALL_ARMED]
            exit_state = RISE_ARMED if rise_exit else FALL_ARMED if fall_exit else DISARMED
            start = False
            after_loss = False
            hint = None

            # apply holdoff and take the first fired sample
            fired = rise_mask | fall_mask
            threshold = 0 if last_sent is None else last_sent + config.holdoff - base
            for offset in range(max(threshold, 0), BLOCK_SAMPLES):
                if fired >> offset & 1:
                    index = base + offset
                    rising = bool(rise_mask >> offset & 1)
                    events.append(make_event(samples, index, config, rising,
                                             block < segment.live_from, loss_pending, table))
                    loss_pending = False
                    last_sent = index
                    break
    return events


# Event words from a stream

def event_words(stream, config, start_block=0, changes=(), lost=(), live_from=None, words=False):
    """Events as 64-bit words for a search armed at `start_block`.

    `changes` holds (block, Config) commits made while armed, in order; each
    takes effect at that block with both machines disarmed, and one with
    enable clear ends the search. Blocks below `live_from` (default
    `start_block`) carry the catch-up bit.
    """
    samples = words_to_samples(stream) if words else list(stream)
    block_count = len(samples) // BLOCK_SAMPLES
    segments = []
    first = start_block
    live = start_block if live_from is None else live_from
    current = config
    for block, next_config in changes:
        segments.append(Segment(first, block, current, live))
        first = block
        live = block
        current = next_config
        if not current.enable:
            break
    if current.enable:
        segments.append(Segment(first, block_count, current, live))
    return [event.word() for event in model_events(samples, segments, lost)]


# Self-check

def random_stream(generator, block_count, config):
    level = config.level
    samples = []
    value = generator.randrange(256)
    while len(samples) < block_count * BLOCK_SAMPLES:
        style = generator.randrange(7)
        length = generator.randrange(1, 80)
        if style == 6:
            low = generator.randrange(256)
            high = generator.randrange(256)
            period = generator.randrange(40, 400)
            for k in range(generator.randrange(period, 3 * period)):
                phase = (k % period) / period
                shape = 2 * phase if phase < 0.5 else 2 - 2 * phase
                samples.append(round(low + (high - low) * shape))
        elif style == 0:
            for _ in range(length):
                value = min(255, max(0, value + generator.randint(-12, 12)))
                samples.append(value)
        elif style == 1:
            samples.extend([level] * length)
        elif style == 2:
            spread = generator.choice([1, 3, config.hyst + 1, config.hyst + 3, 40])
            for _ in range(length):
                samples.append(min(255, max(0, level + generator.randint(-spread, spread))))
        elif style == 3:
            high = generator.randrange(256)
            low = generator.randrange(256)
            period = generator.randrange(2, 40)
            for k in range(length):
                samples.append(high if (k // period) % 2 else low)
        elif style == 4:
            samples.extend(generator.choice([0, 255, level]) for _ in range(length))
        else:
            samples.extend(generator.randrange(256) for _ in range(length))
    return samples[:block_count * BLOCK_SAMPLES]


def random_config(generator):
    level = generator.choice([0, 1, 254, 255, generator.randrange(256), generator.randrange(256)])
    hyst = generator.choice([0, 1, 4, generator.randrange(32), generator.randrange(256)])
    holdoff = generator.choice([0, 0, 1, 31, 32, 40, generator.randrange(200), generator.randrange(2000)])
    edges = generator.choice([(True, False), (False, True), (True, True), (False, False)])
    return Config(True, edges[0], edges[1], level, hyst, holdoff)


def random_segments(generator, block_count, config):
    if generator.random() < 0.5:
        return [Segment(0, block_count, config, 0)]
    commits = [(0, config)]
    block = 0
    for _ in range(generator.randrange(1, 4)):
        block = generator.randrange(block, block_count + 1)
        next_config = random_config(generator)
        if generator.random() < 0.3:
            next_config = replace(next_config, enable=False)
        commits.append((block, next_config))
    return segments_from_commits(commits, block_count)


def self_check(trials=2000, seed=1, log=print):
    generator = random.Random(seed)
    failures = 0
    events_seen = 0
    for trial in range(trials):
        config = random_config(generator)
        block_count = generator.randrange(1, 40)
        samples = random_stream(generator, block_count, config)
        segments = random_segments(generator, block_count, config)
        expected = reference_events(samples, segments)
        try:
            actual = model_events(samples, segments)
        except AssertionError as error:
            actual = []
            log(f"  trial {trial}: model stopped on {error!r}")
        events_seen += len(expected)
        if [e.word() for e in expected] != [e.word() for e in actual]:
            failures += 1
            if failures <= 3:
                log(f"  mismatch in trial {trial}: {config}")
                log(f"    reference {[(e.sample, e.fraction, e.rising) for e in expected][:8]}")
                log(f"    model     {[(e.sample, e.fraction, e.rising) for e in actual][:8]}")
        if failures == 0 and trial % 500 == 499:
            log(f"  {trial + 1} streams agree, {events_seen} events")
    return failures, events_seen


def machine_fires(samples, segment):
    fires = {}
    rise_armed = False
    fall_armed = False
    for index in range(segment.first_block * BLOCK_SAMPLES, segment.end_block * BLOCK_SAMPLES):
        rise_armed, fall_armed, rise_fired, fall_fired = step_machines(
            rise_armed, fall_armed, samples[index], segment.config)
        if rise_fired or fall_fired:
            fires[index] = rise_fired
    return fires


def loss_check(trials=300, seed=2, log=print):
    """With holdoff 0, a loss may hide events but never adds one that the machines don't fire."""
    generator = random.Random(seed)
    failures = 0
    checked = 0
    for trial in range(trials):
        config = replace(random_config(generator), holdoff=0)
        block_count = generator.randrange(2, 40)
        samples = random_stream(generator, block_count, config)
        segment = Segment(0, block_count, config, 0)
        candidates = [block for block in range(block_count)
                      if candidate_test(block_window(samples, block), config)]
        if not candidates:
            continue
        lost = set(generator.sample(candidates, generator.randrange(1, len(candidates) + 1)))
        fires = machine_fires(samples, segment)
        reference = reference_events(samples, [segment])
        try:
            events = model_events(samples, [segment], lost)
        except AssertionError as error:
            failures += 1
            log(f"  trial {trial}: model stopped on {error!r}")
            continue
        unreported = set()
        pending = sorted(lost)
        problem = None
        for event in events:
            block = event.index // BLOCK_SAMPLES
            while pending and pending[0] < block:
                unreported.add(pending.pop(0))
            if fires.get(event.index) != event.rising:
                problem = f"event at {event.index} that the machines never fire"
            elif event.loss != bool(unreported):
                problem = f"loss flag {int(event.loss)} at {event.index}"
            elif block < min(lost) and event.word() not in [e.word() for e in reference]:
                problem = f"event at {event.index} before the first loss differs"
            unreported.clear()
            checked += 1
            if problem:
                break
        if problem:
            failures += 1
            if failures <= 3:
                log(f"  trial {trial}: {problem}")
    return failures, checked


def skip_check(trials=20, seed=3, log=print):
    """A resume clamped to the arming start flags the next event and changes no other bit."""
    generator = random.Random(seed)
    failures = 0
    checked = 0
    for trial in range(trials):
        config = random_config(generator)
        stop = 2 * generator.randrange(30)
        written = stop + CATCHUP_SPAN + 1 + generator.randrange(60)
        block_count = written + generator.randrange(1, 20)
        samples = random_stream(generator, block_count, config)
        segments = segments_from_commits([(0, config), (stop, random_config(generator), written)], block_count)
        resumed = segments[-1]
        problem = None
        if not resumed.after_skip or resumed.first_block != arm_start_block(written):
            problem = f"resume at {resumed.first_block} for a stop at {stop} and write point {written}"
        else:
            expected = [event.word() for event in reference_events(samples, segments)]
            actual = [event.word() for event in model_events(samples, segments)]
            before = len([event for event in reference_events(samples, segments[:1])])
            if before < len(expected):
                expected[before] |= 1 << 57
            if actual != expected:
                problem = f"events differ ({len(actual)} against {len(expected)})"
            checked += len(expected)
        if problem:
            failures += 1
            if failures <= 3:
                log(f"  trial {trial}: {problem}")
    return failures, checked


if __name__ == "__main__":
    failed, count = self_check()
    print(f"self-check: {failed} mismatches over {count} events")
    sys.exit(1 if failed else 0)
