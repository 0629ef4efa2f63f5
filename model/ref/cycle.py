import heapq
from collections import OrderedDict, defaultdict, deque
from dataclasses import dataclass

from .address import bank_of, channel_of
from .bursts import Coalescer
from .crossbar import META_READ, META_WRITE
from .fields import PORTS, SLICES
from .metadata import MetadataState

CHANNELS = 4
SLICE_STAGES = 5    # S0 to S4 hold quads, S5 is the coalescer, S6 the request register


@dataclass
class Setup:
    window_runs: int = 8
    run_quads: int = 16         # 1 gives a window of single quads
    run_grant: bool = True      # a slice keeps its port until the granted run is empty
    port_sends: int = 2         # quads a port may send in one cycle, to different slices
    port_fifo: int = 2          # port register and skid buffer
    coalesce_entries: int = 16
    bank_window: int = 2
    tile_buffer: int = 8
    sram_write_queue: int = 2
    miss_entries: int = 4
    parked_quads: int = 16
    meta_queue: int = 4
    credits: int = 8
    fabric_latency: int = 40
    bank_busy: int = 4
    banks: int = 8
    fabric_order: str = "bank"  # "bank": oldest request whose bank is free; "fifo": head only
    channel_banks: int = 0      # channel arbiter passes over slices whose bank it sent in this many last grants


def meta_index(surface, block):
    return (block ^ (block >> 7) ^ (block >> 14) ^ (surface << 4)) & 127


class Run:
    __slots__ = ("key", "slice", "quads", "high")

    def __init__(self, traffic):
        info = traffic.info
        self.key = info.run_key
        self.slice = info.slice
        self.quads = deque([traffic])
        self.high = info.index


class Request:
    __slots__ = ("kind", "address", "payload", "slice", "accepted", "quads", "plane", "pair")

    def __init__(self, kind, address, payload, slice_index, accepted=(), quads=0, plane=0, pair=None):
        self.kind = kind
        self.address = address
        self.payload = payload
        self.slice = slice_index
        self.accepted = accepted
        self.quads = quads
        self.plane = plane
        self.pair = pair

    @property
    def channel(self):
        return channel_of(self.address)

    @property
    def bank(self):
        return bank_of(self.address)


class Miss:
    __slots__ = ("number", "written", "waiting")

    def __init__(self, number):
        self.number = number
        self.written = False
        self.waiting = []


class Port:
    def __init__(self, index, source):
        self.index = index
        self.source = source
        self.fifo = deque()
        self.window = []
        self.by_slice = defaultdict(deque)


class SliceModel:
    def __init__(self, index, setup, sim):
        self.index = index
        self.setup = setup
        self.sim = sim
        self.pipe = [None] * SLICE_STAGES
        self.window = Coalescer(setup.coalesce_entries)
        self.request = None
        self.meta = deque()
        self.last_bank = [-1000] * 8
        self.tiles = [OrderedDict(), OrderedDict()]
        self.sram = [{}, {}]
        self.sram_writes = [deque(), deque()]
        self.misses = [{}, {}]
        self.parked = 0
        self.replay = deque()
        self.fills = deque()
        self.last_fill = -1
        self.clear = {}
        self.stalls = defaultdict(int)

    # METADATA CACHE
    def preload(self, pair):
        plane, surface, block = pair
        self.sram[plane][meta_index(surface, block)] = [pair, False]

    def install(self, plane, pair, dirty):
        tiles = self.tiles[plane]
        tiles[pair] = dirty
        tiles.move_to_end(pair)
        if len(tiles) > self.setup.tile_buffer:
            victim, victim_dirty = tiles.popitem(last=False)
            if victim_dirty:
                word = self.sram[plane].get(meta_index(victim[1], victim[2]))
                if word is not None and word[0] == victim:
                    word[1] = True
                self.sram_writes[plane].append(victim)

    def meta_request(self, kind, pair, ready, fill_tag=0):
        plane, surface, block = pair
        desc = self.sim.desc_table[surface]
        element = desc.meta_base(plane) * 8 + block
        # Every pair a slice holds has d equal to bit 0 of the slice number.
        if kind == META_READ:
            address = element
            payload = (self.index << 5) | fill_tag
        else:
            address = 2 * element + (self.index & 1)
            payload = self.sim.metadata.half(element, self.index & 1) if self.sim.metadata else 0
        request = Request(kind, address, payload, self.index, plane=plane, pair=pair)
        self.meta.append((ready, request))

    def take_metadata(self, traffic):
        """Clear bits in slice order, kept for the requests that carry the quad."""
        if self.sim.metadata is not None:
            self.clear[id(traffic)] = self.sim.metadata.apply(traffic.info.quad, self.sim.desc_table[traffic.info.quad.surface])

    def lookup(self, traffic, now, sram_used):
        info = traffic.info
        plan = []
        reads = set()
        new_misses = [0, 0]
        for pair in info.pairs:
            plane, surface, block = pair
            if pair in self.tiles[plane]:
                plan.append((plane, pair, "hit"))
                continue
            if pair in self.misses[plane]:
                plan.append((plane, pair, "wait"))
                continue
            reads.add(plane)
            word = self.sram[plane].get(meta_index(surface, block))
            if word is not None and word[0] == pair:
                plan.append((plane, pair, "sram"))
            else:
                plan.append((plane, pair, "miss"))
                new_misses[plane] += 1

        # RESOURCES
        for plane in reads:
            if len(self.sram_writes[plane]) >= self.setup.sram_write_queue:
                self.stalls["sram port"] += 1
                return "stall"
        for plane in (0, 1):
            if new_misses[plane] and len(self.misses[plane]) + new_misses[plane] > self.setup.miss_entries:
                self.stalls["miss entries"] += 1
                return "stall"
        if sum(new_misses) and len(self.meta) + sum(new_misses) > self.setup.meta_queue:
            self.stalls["metadata queue"] += 1
            return "stall"

        # A write to a tile whose read waits for a fill waits too, so it cannot pass that read.
        park_on = None
        for plane, pair, state in plan:
            if state in ("miss", "wait"):
                if not info.write or (state == "wait" and self.misses[plane][pair].waiting):
                    park_on = (plane, pair)
        if park_on is not None and self.parked >= self.setup.parked_quads:
            self.stalls["parked quads"] += 1
            return "stall"

        # UPDATE
        for plane in reads:
            sram_used[plane] = True
        goes_on = park_on is None
        for plane, pair, state in plan:
            if state == "hit":
                self.tiles[plane].move_to_end(pair)
                if info.write and goes_on:
                    self.tiles[plane][pair] = True
            elif state == "sram":
                self.install(plane, pair, bool(info.write and goes_on))
            elif state == "miss":
                used = {miss.number for miss in self.misses[plane].values()}
                number = min(set(range(self.setup.miss_entries)) - used)
                self.misses[plane][pair] = Miss(number)
                self.meta_request(META_READ, pair, now + 2, (plane << 4) | (number << 2) | (self.index & 1))
            if state in ("miss", "wait") and info.write and goes_on:
                self.misses[plane][pair].written = True
        if not goes_on:
            plane, pair = park_on
            self.misses[plane][pair].waiting.append(traffic)
            self.parked += 1
            return "parked"
        self.take_metadata(traffic)
        return "moved"

    def fill(self, plane, pair):
        miss = self.misses[plane].pop(pair)
        index = meta_index(pair[1], pair[2])
        old = self.sram[plane].get(index)
        if old is not None and old[0] != pair:
            dirty = old[1] or self.tiles[plane].pop(old[0], False)
            if dirty:
                self.meta_request(META_WRITE, old[0], 0)
        self.sram[plane][index] = [pair, miss.written]
        self.sram_writes[plane].append(pair)
        self.install(plane, pair, miss.written)
        for traffic in miss.waiting:
            self.take_metadata(traffic)
            self.replay.append(traffic)
            self.parked -= 1

    # COALESCER
    def merge(self, traffic):
        window = self.window
        parts = [part for part, _, _ in traffic.info.parts]
        if window.allocations(parts) > window.free():
            self.stalls["coalescer full"] += 1
            return False
        clear = self.clear.pop(id(traffic), {})
        for part in parts:
            window.place(part, clear.get(part.plane, 0), (traffic.accepted, traffic.info.quad.planes))
        return True

    def issue(self, now):
        if self.meta and self.meta[0][0] <= now:
            return self.meta.popleft()[1]
        first = None
        chosen = None
        for entry in self.window.issuable():
            if first is None:
                first = entry
            if now - self.last_bank[entry.bank] > self.setup.bank_window:
                chosen = entry
                break
        if chosen is None:
            chosen = first
        if chosen is None:
            return None
        self.window.take(chosen)
        self.last_bank[chosen.bank] = now
        desc = self.sim.desc_table[chosen.surface]
        address = desc.base(chosen.plane) + chosen.offset
        return Request(chosen.kind, address, chosen.payload(), self.index,
                       chosen.tags, bin(chosen.mask).count("1"), chosen.plane)

    # PIPELINE
    def step(self, now):
        if self.fills and self.fills[0][0] <= now:
            _, plane, pair = self.fills.popleft()
            self.fill(plane, pair)

        if self.request is None:
            self.request = self.issue(now)

        sram_used = [False, False]
        pipe = self.pipe
        if self.replay:
            if self.merge(self.replay[0]):
                self.replay.popleft()
        elif pipe[4] is not None:
            if self.merge(pipe[4]):
                pipe[4] = None
        if pipe[4] is None and pipe[3] is not None:
            result = self.lookup(pipe[3], now, sram_used)
            if result == "moved":
                pipe[4] = pipe[3]
                pipe[3] = None
            elif result == "parked":
                pipe[3] = None
        for stage in (2, 1, 0):
            if pipe[stage + 1] is None and pipe[stage] is not None:
                pipe[stage + 1] = pipe[stage]
                pipe[stage] = None
        for plane in (0, 1):
            if not sram_used[plane] and self.sram_writes[plane]:
                self.sram_writes[plane].popleft()

    def idle(self):
        return (self.request is None and not self.meta and not self.window.entries and not self.replay
                and not self.fills and not any(self.misses) and all(stage is None for stage in self.pipe))


class Simulator:
    def __init__(self, setup, sources, desc_table, trace=False, memory=None):
        self.setup = setup
        self.desc_table = desc_table
        self.ports = [Port(index, source) for index, source in enumerate(sources)]
        self.slices = [SliceModel(index, setup, self) for index in range(SLICES)]
        self.staging = [None] * SLICES
        self.port_pointer = [0] * SLICES
        self.granted = [None] * SLICES
        self.inputs = [None] * SLICES
        self.channel_reg = [None] * CHANNELS
        self.output_reg = [None] * CHANNELS
        self.credits = [setup.credits] * CHANNELS
        self.channel_pointer = [0] * CHANNELS
        self.channel_sent = [deque(maxlen=max(1, setup.channel_banks)) for _ in range(CHANNELS)]
        self.fabric = [[] for _ in range(CHANNELS)]
        self.bank_free = [[0] * setup.banks for _ in range(CHANNELS)]
        self.credit_due = defaultdict(list)
        self.fill_due = []
        self.fill_count = 0
        self.now = 0
        self.measuring = False
        self.stats = defaultdict(int)
        self.latencies = []
        self.channel_busy = [0] * CHANNELS
        self.trace = trace
        self.taken = defaultdict(list)
        self.sent = []
        self.metadata = MetadataState(memory) if trace else None

    def count(self, name, amount=1):
        if self.measuring:
            self.stats[name] += amount

    def preload(self, pairs):
        for slice_index, pair in pairs:
            self.slices[slice_index].preload(pair)

    # FABRIC
    def fabric_step(self, now):
        for channel in self.credit_due.pop(now, ()):
            self.credits[channel] += 1
        for channel in range(CHANNELS):
            buffer = self.fabric[channel]
            banks = self.bank_free[channel]
            for position, (arrived, request) in enumerate(buffer):
                if arrived < now and banks[request.bank] <= now:
                    banks[request.bank] = now + self.setup.bank_busy
                    self.credit_due[now + 2].append(channel)
                    if request.kind == META_READ:
                        self.fill_count += 1
                        heapq.heappush(self.fill_due, (now + self.setup.fabric_latency - 1, self.fill_count, request))
                    del buffer[position]
                    break
                if self.setup.fabric_order == "fifo":
                    break

        # Fills reach the slice two cycles after the port, through the crossbar's fill register.
        while self.fill_due and self.fill_due[0][0] <= now:
            _, _, request = heapq.heappop(self.fill_due)
            target = self.slices[request.slice]
            arrival = max(now + 2, target.last_fill + 1)
            target.last_fill = arrival
            target.fills.append((arrival, request.plane, request.pair))

    # CROSSBAR
    def crossbar_step(self, now):
        for channel in range(CHANNELS):
            request = self.output_reg[channel]
            if request is not None:
                self.send(now, channel, request)
            self.output_reg[channel] = self.channel_reg[channel]
            self.channel_reg[channel] = None

        for channel in range(CHANNELS):
            if self.credits[channel] == 0:
                continue
            start = self.channel_pointer[channel]
            first = None
            chosen = None
            for step in range(SLICES):
                slice_index = (start + step) % SLICES
                request = self.inputs[slice_index]
                if request is None or request.channel != channel:
                    continue
                if first is None:
                    first = slice_index
                if not self.setup.channel_banks or request.bank not in self.channel_sent[channel]:
                    chosen = slice_index
                    break
            if chosen is None:
                chosen = first
            if chosen is None:
                continue
            request = self.inputs[chosen]
            self.channel_reg[channel] = request
            self.inputs[chosen] = None
            self.credits[channel] -= 1
            self.channel_pointer[channel] = chosen + 1
            self.channel_sent[channel].append(request.bank)

        for slice_model in self.slices:
            if slice_model.request is None:
                continue
            if self.inputs[slice_model.index] is None:
                self.inputs[slice_model.index] = slice_model.request
                slice_model.request = None
            else:
                self.count("slice output blocked")

    def send(self, now, channel, request):
        self.fabric[channel].append((now, request))
        if self.trace:
            self.sent.append((now, request))
        if not self.measuring:
            return
        self.stats["requests"] += 1
        self.stats[f"kind {request.kind}"] += 1
        self.channel_busy[channel] += 1
        if request.kind < META_READ:
            self.stats["burst quads"] += request.quads
            for accepted, planes in request.accepted:
                self.latencies.append((now - accepted, planes, request.kind))

    # DISTRIBUTOR AND PORTS
    def distributor_step(self):
        sends = [0] * PORTS
        first = self.now % SLICES
        for offset in range(SLICES):
            slice_index = (first + offset) % SLICES
            if self.staging[slice_index] is not None:
                continue
            start = self.port_pointer[slice_index]
            if self.granted[slice_index] is not None:
                start = self.granted[slice_index]
            for step in range(PORTS):
                port = self.ports[(start + step) % PORTS]
                runs = port.by_slice.get(slice_index)
                if not runs or sends[port.index] >= self.setup.port_sends:
                    continue
                run = runs[0]
                traffic = run.quads.popleft()
                self.staging[slice_index] = traffic
                if not run.quads:
                    runs.popleft()
                    port.window.remove(run)
                sends[port.index] += 1
                self.port_pointer[slice_index] = port.index + 1
                keep = self.setup.run_grant and run.quads
                self.granted[slice_index] = port.index if keep else None
                break

    def port_step(self, now):
        for port in self.ports:
            full = len(port.fifo) >= self.setup.port_fifo
            if port.fifo:
                traffic = port.fifo[0]
                info = traffic.info
                youngest = port.window[-1] if port.window else None
                if (youngest is not None and youngest.key == info.run_key and info.index > youngest.high
                        and len(youngest.quads) < self.setup.run_quads):
                    youngest.quads.append(traffic)
                    youngest.high = info.index
                    port.fifo.popleft()
                elif len(port.window) < self.setup.window_runs:
                    run = Run(traffic)
                    port.window.append(run)
                    port.by_slice[run.slice].append(run)
                    port.fifo.popleft()
            if full:
                self.count("port not ready")
                continue
            traffic = next(port.source)
            if traffic is None:
                continue
            traffic.accepted = now
            port.fifo.append(traffic)
            self.count("accepted")
            if self.trace:
                self.taken[port.index].append(traffic.info.quad)

    # CYCLE
    def step(self):
        now = self.now
        self.fabric_step(now)
        self.crossbar_step(now)
        for slice_model in self.slices:
            slice_model.step(now)
            if self.measuring:
                self.stats["coalescer entries"] += len(slice_model.window.entries)
            if slice_model.pipe[0] is None:
                traffic = self.staging[slice_model.index]
                if traffic is not None:
                    slice_model.pipe[0] = traffic
                    self.staging[slice_model.index] = None
                    self.count("slice quads")
                else:
                    self.count("slice starved")
            else:
                self.count("slice blocked")
        self.distributor_step()
        self.port_step(now)
        self.now += 1

    def idle(self):
        return (all(slice_model.idle() for slice_model in self.slices)
                and all(not port.fifo and not port.window for port in self.ports)
                and all(item is None for item in self.staging + self.inputs + self.channel_reg + self.output_reg))

    def run(self, warm, cycles):
        for _ in range(warm):
            self.step()
        self.measuring = True
        for slice_model in self.slices:
            slice_model.stalls.clear()
        for _ in range(cycles):
            self.step()
        self.measuring = False
        return self.summary(cycles)

    def drain(self, limit=10000):
        for _ in range(limit):
            if self.idle() and not self.fill_due:
                return True
            self.step()
        return False

    def summary(self, cycles):
        stats = self.stats
        quads = stats["slice quads"]
        bursts = sum(stats[f"kind {kind}"] for kind in range(4))
        result = {
            "cycles": cycles,
            "quads_per_slice_cycle": quads / (SLICES * cycles),
            "slice_starved": stats["slice starved"] / (SLICES * cycles),
            "slice_blocked": stats["slice blocked"] / (SLICES * cycles),
            "port_not_ready": stats["port not ready"] / (PORTS * cycles),
            "requests_per_quad": stats["requests"] / quads if quads else 0.0,
            "quads_per_burst": stats["burst quads"] / bursts if bursts else 0.0,
            "metadata_requests_per_cycle": (stats[f"kind {META_READ}"] + stats[f"kind {META_WRITE}"]) / cycles,
            "channel_use": sum(self.channel_busy) / (CHANNELS * cycles),
            "coalescer_entries": stats["coalescer entries"] / (SLICES * cycles),
            "slice_output_blocked": stats["slice output blocked"] / (SLICES * cycles),
            "latency_max": max((latency for latency, _, _ in self.latencies), default=0),
        }
        stalls = defaultdict(int)
        for slice_model in self.slices:
            for name, value in slice_model.stalls.items():
                stalls[name] += value
        for name, value in sorted(stalls.items()):
            result["stall " + name] = value / (SLICES * cycles)
        return result
