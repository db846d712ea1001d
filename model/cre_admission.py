"""Cabourg-CRE admission model."""

import heapq
from dataclasses import dataclass

import cre_model as model


@dataclass(frozen=True)
class Timing:
    # Sizes and the pipeline schedule of the specification
    num_lanes: int = 8
    latency_base: int = 11
    buffer_beats: int = 64
    read_offset: int = 2
    neighbour_read_offset: int = 4

    # Admission bounds of the specification, taken as exact
    param_apply_cycles: int = 4
    ctu_apply_cycles: int = 30
    depth_return_cycles: int = 4

    # Hand-off delays that the documents leave open, assumed
    luma_fill_cycles: int = 2
    bank_release_cycles: int = 1
    depth_ready_cycles: int = 1

    @property
    def passes(self):
        return -(-14 // self.num_lanes)

    @property
    def latency(self):
        return self.latency_base + self.passes

    @property
    def buffer_hold_cycles(self):
        # Assume beat 1 stays until the last pass has read its distortions
        return self.read_offset + 3 + self.passes


@dataclass
class Schedule:
    node: list
    luma: list
    depth: list
    result: list
    cycles: int


def packet_offers(node_beats, packet_cycles):
    """Expand one offer cycle per packet into one per beat."""
    offers = []
    index = 0
    for cycle in packet_cycles:
        length = model.PACKET_BEATS[model.packet_type(node_beats[index])]
        offers += [cycle] * length
        index += length
    if index != len(node_beats):
        raise ValueError("one offer cycle is needed for every packet")
    return offers


def schedule(node_beats, node_offers, luma_offers, depth_offers, timing=Timing(), idle_limit=200000):
    node_done = [None] * len(node_beats)
    luma_done = [None] * len(luma_offers)
    depth_done = [None] * len(depth_offers)
    results = []

    # Node stream state
    node_index = 0
    remaining = 0
    kind = None
    last_node = None
    hold_until = 0
    first_node_pending = False
    buffer = []
    param = model.Param()
    ctu_count = 0
    must_wait = []
    last_read = {}

    # Luma and depth state
    luma_index = 0
    luma_full = {}
    depth_index = 0
    depth_received = {}

    cycle = 0
    idle = 0
    while node_index < len(node_beats) or luma_index < len(luma_offers) or depth_index < len(depth_offers):
        while buffer and buffer[0] <= cycle:
            heapq.heappop(buffer)

        # Node ready, from the state before this cycle
        if remaining:
            node_ready = True
        else:
            node_ready = cycle >= hold_until and len(buffer) + 2 <= timing.buffer_beats
            if last_node is not None and cycle < last_node + timing.passes:
                node_ready = False
            if first_node_pending:
                ctu = ctu_count - 1
                if ctu not in luma_full or cycle < luma_full[ctu] + timing.luma_fill_cycles:
                    node_ready = False
                if must_wait[ctu]:
                    received = depth_received.get(ctu - 1)
                    if received is None or cycle < received + timing.depth_return_cycles:
                        node_ready = False

        # Luma ready
        luma_ready = False
        if luma_index < len(luma_offers):
            ctu = luma_index // model.LUMA_BEATS
            released = last_read.get(ctu - 2)
            luma_ready = ctu < 2 or (released is not None
                                     and cycle >= released + timing.bank_release_cycles)

        # Depth ready
        depth_ready = False
        if depth_index < len(depth_offers):
            read = last_read.get(depth_index // model.DEPTH_BEATS)
            depth_ready = read is not None and cycle >= read + timing.depth_ready_cycles

        progress = False

        # Node transfer
        if node_index < len(node_beats) and node_ready:
            offer = node_offers[node_index]
            if remaining and offer > node_done[node_index - 1] + 1:
                raise ValueError(f"beat {node_index} is not sent in the cycle after the previous beat")
            if offer <= cycle:
                beat = node_beats[node_index]
                node_done[node_index] = cycle
                progress = True
                if not remaining:
                    kind = model.packet_type(beat)
                    remaining = model.PACKET_BEATS[kind]
                    first_beat = beat
                    packet_start = cycle
                remaining -= 1

                if kind == model.NODE:
                    heapq.heappush(buffer, packet_start + timing.buffer_hold_cycles)
                    if remaining:
                        if ctu_count == 0:
                            raise ValueError("NODE packet before the first CTU packet")
                        last_node = cycle
                        first_node_pending = False
                        results.append(cycle + timing.latency)
                        if model.bits(beat, 148, 148):
                            last_read[ctu_count - 1] = cycle + timing.neighbour_read_offset
                else:
                    heapq.heappush(buffer, cycle + timing.read_offset)

                if kind == model.PARAM:
                    param = model.Param.decode([beat])
                    hold_until = cycle + timing.param_apply_cycles
                elif kind == model.CTU and not remaining:
                    ctu_x = model.bits(first_beat, 140, 135)
                    row_start = ctu_x == param.tile_x0 and param.tile_x1 > param.tile_x0
                    must_wait.append(ctu_count > 0 and not row_start)
                    ctu_count += 1
                    first_node_pending = True
                    hold_until = cycle + timing.ctu_apply_cycles
                node_index += 1

        # Luma transfer
        if luma_ready and luma_offers[luma_index] <= cycle:
            luma_done[luma_index] = cycle
            if luma_index % model.LUMA_BEATS == model.LUMA_BEATS - 1:
                luma_full[luma_index // model.LUMA_BEATS] = cycle
            luma_index += 1
            progress = True

        # Depth transfer
        if depth_ready and depth_offers[depth_index] <= cycle:
            depth_done[depth_index] = cycle
            if depth_index % model.DEPTH_BEATS == model.DEPTH_BEATS - 1:
                depth_received[depth_index // model.DEPTH_BEATS] = cycle
            depth_index += 1
            progress = True

        # Count only the cycles in which an offered beat is refused
        offered = ((node_index < len(node_beats) and node_offers[node_index] <= cycle)
                   or (luma_index < len(luma_offers) and luma_offers[luma_index] <= cycle)
                   or (depth_index < len(depth_offers) and depth_offers[depth_index] <= cycle))
        idle = idle + 1 if offered and not progress else 0
        if idle > idle_limit:
            raise RuntimeError(f"no offered beat taken for {idle_limit} cycles at cycle {cycle}: "
                               f"node beat {node_index}, luma beat {luma_index}, depth beat {depth_index}")
        cycle += 1

    return Schedule(node_done, luma_done, depth_done, results, cycle)
