# Checks a testbench transaction trace against the reference model

import argparse
import bisect
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, fields

import rxv_model as model

RESULT_OUTPUTS = ("DMA", "ACK", "CPL")
WORD_DIGITS = {"HDR": 32, "DMA": 32, "ACK": 32, "CPL": 16}
RESULT_CLASSES = {"DMA": model.Placement, "ACK": model.AckRequest, "CPL": model.Completion}
DECIMAL_PATTERN = re.compile(r"[0-9]+")
DIFFERENCES_SHOWN = 10


class TraceError(Exception):
    pass


@dataclass(frozen=True)
class Event:
    line: int
    cycle: int
    kind: str
    word: int = 0
    qpn: int = 0
    psn: int = 0


@dataclass
class Expected:
    word: int
    header_line: int
    slice: int
    seen_line: int = None


@dataclass
class Observed:
    word: int
    line: int


# Trace lines

def hex_field(token, digits, what):
    if not re.fullmatch(f"[0-9a-f]{{{digits}}}", token):
        raise TraceError(f"{what} '{token}' is not {digits} lower-case hex digits")
    return int(token, 16)


def result_qpn(kind, word):
    if kind == "DMA":
        return model.get_bits(word, 87, 77)
    return model.get_bits(word, 10, 0)


def parse_line(text, number):
    tokens = text.split()
    if not tokens or tokens[0] != "TRACE":
        if "TRACE" in tokens:
            raise TraceError("TRACE does not start the line")
        return None

    if len(tokens) < 3:
        raise TraceError("incomplete trace line")
    if not DECIMAL_PATTERN.fullmatch(tokens[1]):
        raise TraceError(f"cycle '{tokens[1]}' is not a decimal number")
    cycle = int(tokens[1])
    kind = tokens[2]
    arguments = tokens[3:]

    if kind in WORD_DIGITS:
        if len(arguments) != 1:
            raise TraceError(f"{kind} takes one word, found {len(arguments)} fields")
        word = hex_field(arguments[0], WORD_DIGITS[kind], f"{kind} word")
        qpn = result_qpn(kind, word) if kind in RESULT_OUTPUTS else 0
        return Event(number, cycle, kind, word=word, qpn=qpn)

    if kind == "SETUP":
        if len(arguments) != 2:
            raise TraceError(f"SETUP takes a QP and a PSN, found {len(arguments)} fields")
        if not DECIMAL_PATTERN.fullmatch(arguments[0]):
            raise TraceError(f"SETUP QP '{arguments[0]}' is not a decimal number")
        qpn = int(arguments[0])
        if qpn >= model.QP_COUNT:
            raise TraceError(f"SETUP QP {qpn} is above {model.QP_COUNT - 1}")
        psn = hex_field(arguments[1], 6, "SETUP PSN")
        return Event(number, cycle, kind, qpn=qpn, psn=psn)

    if kind == "RESET":
        if arguments != ["core"]:
            raise TraceError("RESET must be followed by 'core' alone")
        return Event(number, cycle, kind)

    raise TraceError(f"unknown event '{kind}'")


def read_trace(path):
    events = []
    errors = []
    other_lines = 0
    last_cycle = 0
    number = 0
    with open(path, encoding="ascii", errors="replace") as trace:
        for number, text in enumerate(trace, start=1):
            try:
                event = parse_line(text, number)
            except TraceError as error:
                errors.append((number, f"{error}: {text.strip()}"))
                continue
            if event is None:
                other_lines += 1
                continue
            if event.cycle < last_cycle:
                errors.append((number, f"cycle {event.cycle} is earlier than {last_cycle}"))
            last_cycle = max(last_cycle, event.cycle)
            events.append(event)
    return events, errors, other_lines, number + 1


# Messages

def describe(kind, word, expected_word):
    # differing fields, or why the word does not decode
    layout = RESULT_CLASSES[kind]
    try:
        got = layout.decode(word)
    except ValueError as error:
        return f"malformed: {error}"
    wanted = layout.decode(expected_word)
    if kind == "DMA":
        got, wanted = got.header, wanted.header
    changes = [f"{item.name} {value_text(getattr(got, item.name))} instead of "
               f"{value_text(getattr(wanted, item.name))}"
               for item in fields(got) if getattr(got, item.name) != getattr(wanted, item.name)]
    return ", ".join(changes)


def value_text(value):
    if isinstance(value, int) and not isinstance(value, bool) and value > 9:
        return f"{value:#x}"
    return str(value)


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def word_text(kind, word):
    return f"{word:0{WORD_DIGITS[kind]}x}"


# Comparison

class TraceCheck:
    def __init__(self, events, window):
        self.events = events
        self.receiver = model.Receiver(window)
        self.expected = defaultdict(list)
        self.observed = defaultdict(list)
        self.differences = []
        self.headers = 0
        self.setups = 0
        self.resets = 0

    def run(self, end_line):
        self.replay()
        if self.headers == 0:
            self.differences.append((end_line, "the trace holds no HDR event"))
            return self.differences
        for key in sorted(set(self.expected) | set(self.observed)):
            self.compare_stream(key, end_line)
        self.check_completion_order()
        self.differences.sort()
        return self.differences

    def replay(self):
        # a result belongs to the reset epoch of the latest header before it
        epoch = 0
        header_epoch = 0
        for event in self.events:
            if event.kind == "HDR":
                self.headers += 1
                header_epoch = epoch
                self.expect(event, epoch)
            elif event.kind == "SETUP":
                self.setups += 1
                self.receiver.setup(event.qpn, event.psn)
            elif event.kind == "RESET":
                self.resets += 1
                epoch += 1
                self.receiver.reset()
            else:
                key = (event.kind, event.qpn, header_epoch)
                self.observed[key].append(Observed(event.word, event.line))

    def expect(self, event, epoch):
        results = self.receiver.process_header(event.word)
        qpn = results.header.qpn
        words = {"DMA": results.dma_word, "ACK": results.ack_word, "CPL": results.cpl_word}
        for kind, word in words.items():
            if word is not None:
                self.expected[(kind, qpn, epoch)].append(
                    Expected(word, event.line, results.header.slice))

    def compare_stream(self, key, end_line):
        # streams cut by a later reset need only be a prefix of the expected one
        kind, qpn, epoch = key
        expected = self.expected.get(key, [])
        observed = self.observed.get(key, [])
        complete = epoch == self.resets
        where = f"{kind} for QP {qpn}"

        for index, seen in enumerate(observed):
            if index == len(expected):
                self.differences.append(
                    (seen.line, f"unexpected {where}: {word_text(kind, seen.word)}"))
                return
            wanted = expected[index]
            if seen.word != wanted.word:
                self.differences.append(
                    (seen.line,
                     f"{where} is {word_text(kind, seen.word)}, expected "
                     f"{word_text(kind, wanted.word)} for the header at line "
                     f"{wanted.header_line} ({describe(kind, seen.word, wanted.word)})"))
                return
            if seen.line < wanted.header_line:
                self.differences.append(
                    (seen.line, f"{where} comes before its header at line {wanted.header_line}"))
                return
            wanted.seen_line = seen.line

        if complete and len(observed) < len(expected):
            wanted = expected[len(observed)]
            self.differences.append(
                (end_line,
                 f"missing {where}: {word_text(kind, wanted.word)} for the header at line "
                 f"{wanted.header_line}"))

    def check_completion_order(self):
        placements = defaultdict(list)
        for (kind, qpn, epoch), entries in self.expected.items():
            if kind == "DMA":
                for entry in entries:
                    placements[(entry.slice, epoch)].append(entry)

        latest = {}
        for key, entries in placements.items():
            entries.sort(key=lambda entry: entry.header_line)
            header_lines = [entry.header_line for entry in entries]
            running = []
            newest = 0
            for entry in entries:
                # None once any placement so far never appeared
                if newest is not None:
                    newest = None if entry.seen_line is None else max(newest, entry.seen_line)
                running.append(newest)
            latest[key] = (header_lines, running)

        for (kind, qpn, epoch), entries in self.expected.items():
            if kind != "CPL":
                continue
            for entry in entries:
                if entry.seen_line is None or (entry.slice, epoch) not in latest:
                    continue
                header_lines, running = latest[(entry.slice, epoch)]
                index = bisect.bisect_right(header_lines, entry.header_line) - 1
                if index < 0:
                    continue
                newest = running[index]
                if newest is None and epoch == self.resets:
                    continue
                if newest is None or newest > entry.seen_line:
                    self.differences.append(
                        (entry.seen_line,
                         f"CPL for QP {qpn} leaves before a placement of slice {entry.slice} "
                         f"whose header came with or before its header at line "
                         f"{entry.header_line}"))

    def summary(self):
        counts = {kind: sum(len(entries) for (output, _, _), entries in self.observed.items()
                            if output == kind)
                  for kind in RESULT_OUTPUTS}
        return (f"{plural(self.headers, 'header')}, {plural(self.setups, 'setup')}, "
                f"{plural(self.resets, 'reset')}; {plural(counts['DMA'], 'placement')}, "
                f"{plural(counts['ACK'], 'ACK request')} and {plural(counts['CPL'], 'completion')} "
                f"agree with the model")


# Command line

class ArgumentParser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"check_trace: {message}", file=sys.stderr)
        sys.exit(1)


def main(arguments):
    parser = ArgumentParser(description="Compare a transaction trace with the reference model.")
    parser.add_argument("trace", help="trace file or simulator log")
    parser.add_argument("--window", type=int, default=model.DEFAULT_WINDOW,
                        choices=model.WINDOW_CHOICES, help="WINDOW of the run")
    options = parser.parse_args(arguments)

    try:
        events, errors, other_lines, end_line = read_trace(options.trace)
    except OSError as error:
        print(f"check_trace: FAIL {options.trace}: cannot read it ({error.strerror})")
        return 1

    if errors:
        print(f"check_trace: FAIL {options.trace}: {plural(len(errors), 'unreadable trace line')}")
        for number, message in errors[:DIFFERENCES_SHOWN]:
            print(f"  line {number}: {message}")
        return 1

    check = TraceCheck(events, options.window)
    differences = check.run(end_line)
    if differences:
        print(f"check_trace: FAIL {options.trace}: {plural(len(differences), 'difference')}")
        for number, message in differences[:DIFFERENCES_SHOWN]:
            place = "end of trace" if number == end_line else f"line {number}"
            print(f"  {place}: {message}")
        return 1

    print(f"check_trace: PASS {options.trace}: {check.summary()}"
          + (f" ({plural(other_lines, 'other line')} skipped)" if other_lines else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
