"""Association, packet contexts, weight fetch and combining lanes of the head."""

import numpy as np

from .fixed import metric, metric_array
from .partition import N, circular

GRANT_START = 256
GRANT_STEP = 128
GRANT_SKEW = 32
RECORD_LATENCY = 6
PASS_START = 256
SUM_LIMIT = 1 << 40

ORDER = np.array([j + 32 * i for j in range(32) for i in range(4)])


class Copy:
    def __init__(self, quad, stream):
        self.quad = quad
        self.stream = stream
        self.weight = (0, 0)
        self.neighbour = (0, 0)
        self.exp = 0

    @property
    def global_stream(self):
        return 8 * self.quad + self.stream

    @property
    def beam(self):
        return self.quad, self.stream // 2


class Context:
    def __init__(self, index, lanes):
        self.index = index
        self.lane = index % lanes
        self.state = "free"
        self.packet = None


class Packet:
    """One use of a context, from its first record to its last symbol."""

    def __init__(self, serial, context, channel, ref, window):
        self.serial = serial
        self.context = context
        self.channel = channel
        self.ref = ref
        self.window = window
        self.copies = []
        self.delta = 1
        self.symbol_no = 0
        self.symbols = []
        self.metrics = []
        self.words = []


class Head:
    """Head state across windows."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.contexts = [Context(x, lanes) for x in range(15 * lanes)]
        self.table = {}
        self.packets = []
        self.words = []
        self.counters = dict(PKT_FORMED=0, PKT_DROP=0, COPY_DROP=0, TABLE_FULL=0, SYM_DROP=0, SYM_COUNT=0)
        self.quads_read = set()
        self.log = []

    # association
    def handle_record(self, t, quad, stream, k):
        channel = stream % 2
        u, v = quad, stream // 2
        w = (t - 2) % 256
        beams = [((u - 1) % 4, v), ((u + 1) % 4, v), (u, (v - 1) % 4), (u, (v + 1) % 4), (u, v)]
        match = None
        full = None
        for nu, nv in beams:
            for place in range(4):
                entry = self.table.get((channel, nu, nv, place))
                if entry is None:
                    continue
                e_bin, e_window, e_context = entry
                if e_window != w or circular(e_bin, k) > 1:
                    continue
                ctx = self.contexts[e_context]
                if ctx.state != "collecting":
                    continue
                if len(ctx.packet.copies) < 4:
                    match = ctx
                    break
                if full is None:
                    full = ctx
            if match is not None:
                break

        if match is not None:
            match.packet.copies.append(Copy(quad, stream))
            chosen = match
            outcome = "copy"
        elif full is not None:
            self.counters["COPY_DROP"] += 1
            self.log.append((t, "COPY_DROP", quad, stream, k))
            return
        else:
            free = [c for c in self.contexts if c.state == "free"]
            if not free:
                self.counters["PKT_DROP"] += 1
                self.log.append((t, "PKT_DROP", quad, stream, k))
                return
            chosen = free[0]
            chosen.state = "collecting"
            packet = Packet(len(self.packets), chosen.index, channel, k, t - 2)
            packet.copies.append(Copy(quad, stream))
            chosen.packet = packet
            self.packets.append(packet)
            self.counters["PKT_FORMED"] += 1
            outcome = "open"
        self.log.append((t, outcome, quad, stream, k, chosen.index))

        for place in range(4):
            key = (channel, u, v, place)
            entry = self.table.get(key)
            if entry is None or entry[1] != w:
                self.table[key] = (k, w, chosen.index)
                return
        self.counters["TABLE_FULL"] += 1

    # weight fetch
    def fetch_weights(self, t, qbins, exps):
        data_window = t - 2
        for ctx in self.contexts:
            if ctx.state != "collecting":
                continue
            packet = ctx.packet
            r = packet.ref
            first = packet.copies[0].global_stream
            up = qbins[data_window, first, (r + 1) % N]
            down = qbins[data_window, first, (r - 1) % N]
            packet.delta = 1 if metric(*up) >= metric(*down) else -1
            for copy in packet.copies:
                g = copy.global_stream
                copy.weight = tuple(int(x) for x in qbins[data_window, g, r])
                copy.neighbour = tuple(int(x) for x in qbins[data_window, g, (r + packet.delta) % N])
                copy.exp = int(exps[data_window, g])
                self.quads_read.add(copy.quad)
            ctx.state = "active"

    # combining
    def combine_symbol(self, packet, data_window, qbins, exps):
        acc_re = np.zeros(N, dtype=np.int64)
        acc_im = np.zeros(N, dtype=np.int64)
        for copy in packet.copies:
            g = copy.global_stream
            v = qbins[data_window, g]
            shift = copy.exp + int(exps[data_window, g])
            for (wi, wq), offset in ((copy.weight, 0), (copy.neighbour, packet.delta)):
                vi = np.roll(v[:, 0], -offset)
                vq = np.roll(v[:, 1], -offset)
                acc_re += (wi * vi + wq * vq) << shift
                acc_im += (wi * vq - wq * vi) << shift
            self.quads_read.add(copy.quad)
        if max(np.abs(acc_re).max(), np.abs(acc_im).max()) >= SUM_LIMIT:
            raise OverflowError("lane sum outside 41 bits")
        m = metric_array(acc_re, acc_im)
        ordered = m[ORDER]
        winner = int(ORDER[int(np.argmax(ordered))])
        best = int(ordered.max())
        rest = np.delete(ordered, int(np.argmax(ordered)))
        return winner, best, int(rest.max())

    def lane_passes(self, t, qbins, exps, pkt_len):
        """Symbol words of head window t with their ready cycle, and the contexts they finish."""
        finished = []
        events = []
        length = pkt_len if pkt_len else 256
        for lane in range(self.lanes):
            clock = PASS_START
            for ctx in self.contexts:
                if ctx.lane != lane or ctx.state != "active":
                    continue
                packet = ctx.packet
                data_window = packet.window + 1 + packet.symbol_no
                if data_window != t - 2:
                    continue
                clock += 128 * len(packet.copies)
                winner, best, second = self.combine_symbol(packet, data_window, qbins, exps)
                symbol = (winner - packet.ref) % N
                last = packet.symbol_no + 1 >= length
                word = (symbol
                        | int(last) << 7
                        | ctx.index << 8
                        | (len(packet.copies) - 1) << 14
                        | (packet.symbol_no & 0xFF) << 16
                        | (data_window % 128) << 24
                        | packet.channel << 31)
                packet.symbols.append(symbol)
                packet.metrics.append((best, second))
                packet.words.append(word)
                events.append((clock, lane, word))
                packet.symbol_no += 1
                if last:
                    finished.append(ctx)
        return finished, events

    def window(self, t, records, qbins, exps, pkt_len):
        """Run head window t: table clear, lane passes, record grants, weight fetch, releases."""
        self.table.clear()
        finished, events = self.lane_passes(t, qbins, exps, pkt_len)

        arrivals = []
        for k in range(32):
            for q in range(4):
                if k < len(records[q]):
                    stream, _, b = records[q][k]
                    time = GRANT_START + GRANT_STEP * k + GRANT_SKEW * q + RECORD_LATENCY
                    arrivals.append((time, q, stream, b))
        arrivals.sort()
        for _, q, stream, b in arrivals:
            self.handle_record(t, q, stream, b)
        self.fetch_weights(t, qbins, exps)

        # A context given its last symbol in this window is freed only at the
        # window end, so the records above never find it free.
        for ctx in finished:
            ctx.state = "free"
        for _, _, word in sorted(events):
            self.words.append((t, word))
            self.counters["SYM_COUNT"] += 1
