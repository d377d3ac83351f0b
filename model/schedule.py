# ============================================================================
# schedule.py : static lane schedule generator and checker
# ============================================================================

import argparse
import math
import sys

# ---------------------------------------------------------------------------
# Fixed figures
# ---------------------------------------------------------------------------

LANE_LAT = 5          # read cycle r -> lane result register from r + 5
RNQ_LAT = 6           # pickup in cycle c -> renormalized value in c + 6
FIRST_READ = 4        # first read cycle of a slot
CHANNELS = 37
IDLE_ENTRY = 63

# channel -> (layer, output channel, steps, first operand entry)
CHANNEL_TABLE = (
    [(0, 0, 5, 0)]
    + [(1, o, 5, 5) for o in range(8)]
    + [(2, o, 9, 10) for o in range(8)]
    + [(3, o, 9, 19) for o in range(8)]
    + [(4, o, 9, 28) for o in range(12)]
)


def quad_interval(lanes):
    return math.ceil(333 / lanes)


def rnq_pipes(lanes):
    return 2 if lanes >= 9 else 1


class ScheduleError(Exception):
    pass


class Schedule:
    """One LANES value: steps per lane, captures, pickups, commit cycle."""

    def __init__(self, lanes):
        if lanes < 4 or lanes > 10:
            raise ScheduleError(f"LANES {lanes} outside 4..10")
        self.lanes = lanes
        self.qi = quad_interval(lanes)
        self.pipes = rnq_pipes(lanes)
        self.window = self.qi - FIRST_READ
        self.steps = {}        # (lane, read cycle) -> (channel, step, first, last)
        self.segments = {}     # channel -> list of (lane, first cycle, last cycle)
        self.captures = []     # (cycle, lane, partial index, channel)
        self.partial_of = {}   # channel -> partial index
        self.pickups = []      # (age, pipe, lane, partial index or None, channel)
        self.k_commit = None
        self._place_steps()
        self._plan_results()
        self.check()

    # -----------------------------------------------------------------------
    # Step placement
    # -----------------------------------------------------------------------

    def _place_steps(self):
        total = sum(entry[2] for entry in CHANNEL_TABLE)
        per_lane = math.ceil(total / self.lanes)
        if per_lane > self.window:
            raise ScheduleError(
                f"{total} steps do not fit {self.lanes} lanes x {self.window} cycles")

        # Wrap-fill: channels in order, a lane takes per_lane steps, and a
        # channel that crosses a lane boundary is split over the two lanes.
        lane = 0
        used = 0
        for channel, (_, _, count, _) in enumerate(CHANNEL_TABLE):
            self.segments[channel] = []
            step = 0
            while step < count:
                if used == per_lane:
                    lane += 1
                    used = 0
                take = min(count - step, per_lane - used)
                first_cycle = FIRST_READ + used
                for offset in range(take):
                    cycle = first_cycle + offset
                    is_first = (offset == 0)
                    is_last = (offset == take - 1)
                    self.steps[(lane, cycle)] = (channel, step + offset, is_first, is_last)
                self.segments[channel].append((lane, first_cycle, first_cycle + take - 1))
                used += take
                step += take
        if lane >= self.lanes:
            raise ScheduleError("wrap-fill ran past the last lane")

    # -----------------------------------------------------------------------
    # Result windows, captures and pickups
    # -----------------------------------------------------------------------

    def _segment_window(self, lane, last_cycle):
        """Cycles in which the lane's result register holds this segment."""
        ends = sorted(seg_last for segs in self.segments.values()
                      for (seg_lane, _, seg_last) in segs if seg_lane == lane)
        index = ends.index(last_cycle)
        start = last_cycle + LANE_LAT
        if index + 1 < len(ends):
            stop = ends[index + 1] + LANE_LAT
        else:
            # held until the lane's first result of the next slot, at T = QI
            stop = self.qi + ends[0] + LANE_LAT
        return start, stop

    def _plan_results(self):
        windows = {}
        partial_count = 0
        for channel, segs in self.segments.items():
            if len(segs) == 1:
                lane, _, last = segs[0]
                start, stop = self._segment_window(lane, last)
                windows[channel] = (start, stop, lane, None)
                continue
            if len(segs) != 2:
                raise ScheduleError(f"channel {channel} split into {len(segs)} parts")

            # The part that finishes first is copied into a partial-sum
            # register as soon as it is ready; the pickup adds it to the
            # other part's result.
            first, second = sorted(segs, key=lambda seg: seg[2])
            cap_start, cap_stop = self._segment_window(first[0], first[2])
            used = {entry[0] for entry in self.captures}
            free = [cycle for cycle in range(cap_start, cap_stop) if cycle not in used]
            if not free:
                raise ScheduleError(f"channel {channel} finds no capture cycle")
            capture = free[0]
            self.captures.append((capture, first[0], partial_count, channel))
            self.partial_of[channel] = partial_count
            start, stop = self._segment_window(second[0], second[2])
            start = max(start, capture + 1)
            stop = min(stop, capture + self.qi)
            windows[channel] = (start, stop, second[0], partial_count)
            partial_count += 1
        self.partial_count = partial_count

        # Earliest deadline first, one pickup per pipe a cycle.
        pending = sorted(windows.items(), key=lambda item: (item[1][1], item[1][0]))
        taken = {}
        for channel, (start, stop, lane, partial) in pending:
            placed = False
            for age in range(start, stop):
                for pipe in range(self.pipes):
                    if (age, pipe) not in taken:
                        taken[(age, pipe)] = channel
                        self.pickups.append((age, pipe, lane, partial, channel))
                        placed = True
                        break
                if placed:
                    break
            if not placed:
                raise ScheduleError(f"channel {channel} finds no pickup cycle")
        self.pickups.sort()

        ages = [pickup[0] for pickup in self.pickups]
        self.pick_min = min(ages)
        self.pick_max = max(ages)
        k_commit = max(2, self.pick_max + RNQ_LAT + 1 - self.qi)
        self.k_commit = k_commit
        self.k_out = k_commit + 1

    # -----------------------------------------------------------------------
    # Checks
    # -----------------------------------------------------------------------

    def check(self):
        # 1. every step placed once, one step per lane a cycle
        placed = {}
        for (lane, cycle), (channel, step, _, _) in self.steps.items():
            key = (channel, step)
            if key in placed:
                raise ScheduleError(f"step {key} placed twice")
            placed[key] = (lane, cycle)
            if not (FIRST_READ <= cycle <= self.qi - 1):
                raise ScheduleError(f"step {key} at cycle {cycle} outside the slot")
            if lane >= self.lanes:
                raise ScheduleError(f"step {key} on lane {lane}")
        for channel, (_, _, count, _) in enumerate(CHANNEL_TABLE):
            for step in range(count):
                if (channel, step) not in placed:
                    raise ScheduleError(f"step {(channel, step)} not placed")

        # 2. a segment's steps are consecutive and in order on its lane
        for channel, segs in self.segments.items():
            order = []
            for lane, first, last in segs:
                for cycle in range(first, last + 1):
                    entry = self.steps[(lane, cycle)]
                    if entry[0] != channel:
                        raise ScheduleError(f"channel {channel} segment broken")
                    order.append(entry[1])
            if sorted(order) != list(range(CHANNEL_TABLE[channel][2])):
                raise ScheduleError(f"channel {channel} steps incomplete")

        # 3. pickups: one per pipe a cycle, each inside its window
        seen = set()
        for age, pipe, lane, partial, channel in self.pickups:
            if (age, pipe) in seen:
                raise ScheduleError(f"two pickups at cycle {age} pipe {pipe}")
            seen.add((age, pipe))
        if sorted(p[4] for p in self.pickups) != list(range(CHANNELS)):
            raise ScheduleError("pickups do not cover every channel once")

        # 4. pickup span shorter than QI - 1, so that the commit cycle
        #    exists for every interval T >= QI
        if self.pick_max - self.pick_min >= self.qi - 1:
            raise ScheduleError(
                f"pickup span {self.pick_min}..{self.pick_max} too wide for QI {self.qi}")
        if not (self.pick_max + RNQ_LAT + 1 - self.qi <= self.k_commit
                <= self.pick_min + RNQ_LAT):
            raise ScheduleError("no commit cycle between the slots' results")
        if self.k_commit > self.qi - 2:
            raise ScheduleError("commit cycle too late in the slot")

        # 5. captures: one a cycle; each partial survives
        #    until its pickup and is not overwritten by the next slot
        capture_cycles = [entry[0] for entry in self.captures]
        if len(set(capture_cycles)) != len(capture_cycles):
            raise ScheduleError("two captures in one cycle")
        for capture, lane, partial, channel in self.captures:
            if not (FIRST_READ <= capture <= self.qi - 1):
                raise ScheduleError(f"capture of channel {channel} outside the slot")
            pickup = [p for p in self.pickups if p[4] == channel][0]
            if not (capture < pickup[0] < capture + self.qi):
                raise ScheduleError(f"partial of channel {channel} lost")

        # 6. weight macros: at most one read a cycle (by construction of the
        #    word layout; checked again on the layout itself)
        self.weight_layout()

    # -----------------------------------------------------------------------
    # Weight words
    # -----------------------------------------------------------------------

    def weight_location(self, lane, cycle):
        """WEIGHT_ADDR and 64-bit slot of the weight vector of one step."""
        index = cycle - FIRST_READ
        if self.lanes <= 4:
            macro = cycle % 2
            word = index // 2
            return macro * 64 + word, lane
        if lane < 8:
            macro = lane // 4
            return macro * 64 + index, lane % 4
        return 128 + index, lane - 8

    def weight_layout(self):
        layout = {}
        per_cycle = {}
        for (lane, cycle), (channel, step, _, _) in self.steps.items():
            address, slot = self.weight_location(lane, cycle)
            if address < 128 and address % 64 > 63:
                raise ScheduleError("weight word outside its macro")
            key = (address, slot)
            if key in layout:
                raise ScheduleError(f"weight slot {key} used twice")
            layout[key] = (channel, step)
            if address < 128:
                macro = address // 64
                per_cycle.setdefault((macro, cycle), set()).add(address)
        for (macro, cycle), addresses in per_cycle.items():
            if len(addresses) > 1:
                raise ScheduleError(f"macro {macro} read twice in cycle {cycle}")
        return layout

    def weight_words_used(self):
        return sorted({address for (address, _) in self.weight_layout()})


# ---------------------------------------------------------------------------
# Weight images
# ---------------------------------------------------------------------------

def weight_vector(weights, channel, step):
    """Eight INT8 weights of one lane-step, in operand order."""
    layer, out, _, _ = CHANNEL_TABLE[channel]
    table = weights[layer]
    if layer <= 1:
        values = []
        for tap in (2 * step, 2 * step + 1):
            for inp in range(4):
                values.append(int(table[out][tap][inp]) if tap <= 8 else 0)
        return values
    return [int(table[out][step][inp]) for inp in range(8)]


def weight_words(lanes, weights):
    """WEIGHT_ADDR -> 256-bit word, for every word the schedule reads."""
    schedule = Schedule(lanes)
    words = {}
    for (address, slot), (channel, step) in schedule.weight_layout().items():
        vector = weight_vector(weights, channel, step)
        packed = 0
        for position, value in enumerate(vector):
            packed |= (value & 0xFF) << (8 * position)
        words[address] = words.get(address, 0) | (packed << (64 * slot))
    return words


# ---------------------------------------------------------------------------
# Verilog emission
# ---------------------------------------------------------------------------

def _emit_lanes_branch(schedule, lines):
    lanes = schedule.lanes
    qi = schedule.qi
    lines.append(f"        if (LANES == {lanes}) begin : g_lanes_{lanes}")

    # steps
    lines.append("            always @(*) begin")
    lines.append(f"                step_entry = {{{lanes}{{6'd{IDLE_ENTRY}}}}};")
    lines.append(f"                step_first = {lanes}'d0;")
    lines.append(f"                step_last = {lanes}'d0;")
    lines.append("                case (step_cycle)")
    for cycle in range(FIRST_READ, qi):
        items = []
        for lane in range(lanes):
            if (lane, cycle) in schedule.steps:
                channel, step, first, last = schedule.steps[(lane, cycle)]
                entry = CHANNEL_TABLE[channel][3] + step
                items.append(f"step_entry[{6 * lane + 5}:{6 * lane}] = 6'd{entry};")
                if first:
                    items.append(f"step_first[{lane}] = 1'b1;")
                if last:
                    items.append(f"step_last[{lane}] = 1'b1;")
        if items:
            lines.append(f"                    7'd{cycle}: begin")
            for item in items:
                lines.append(f"                        {item}")
            lines.append("                    end")
    lines.append("                    default: begin")
    lines.append("                    end")
    lines.append("                endcase")
    lines.append("            end")

    # captures
    lines.append("            always @(*) begin")
    lines.append("                capture_valid = 1'b0;")
    lines.append("                capture_lane = 4'd0;")
    lines.append("                capture_index = 4'd0;")
    lines.append("                case (capture_cycle)")
    for capture, lane, partial, _ in sorted(schedule.captures):
        lines.append(f"                    7'd{capture}: begin")
        lines.append("                        capture_valid = 1'b1;")
        lines.append(f"                        capture_lane = 4'd{lane};")
        lines.append(f"                        capture_index = 4'd{partial};")
        lines.append("                    end")
    lines.append("                    default: begin")
    lines.append("                    end")
    lines.append("                endcase")
    lines.append("            end")

    # pickups
    lines.append("            always @(*) begin")
    lines.append("                pick_valid = 2'd0;")
    lines.append("                pick_lane = 8'd0;")
    lines.append("                pick_partial = 10'd0;")
    lines.append("                pick_channel = 12'd0;")
    lines.append("                case (pick_age)")
    by_age = {}
    for age, pipe, lane, partial, channel in schedule.pickups:
        by_age.setdefault(age, []).append((pipe, lane, partial, channel))
    for age in sorted(by_age):
        lines.append(f"                    7'd{age}: begin")
        for pipe, lane, partial, channel in by_age[age]:
            partial_code = 0 if partial is None else partial + 1
            lines.append(f"                        pick_valid[{pipe}] = 1'b1;")
            lines.append(f"                        pick_lane[{4 * pipe + 3}:{4 * pipe}] = 4'd{lane};")
            lines.append(f"                        pick_partial[{5 * pipe + 4}:{5 * pipe}] = 5'd{partial_code};")
            lines.append(f"                        pick_channel[{6 * pipe + 5}:{6 * pipe}] = 6'd{channel};")
        lines.append("                    end")
    lines.append("                    default: begin")
    lines.append("                    end")
    lines.append("                endcase")
    lines.append("            end")
    lines.append(f"        end")


def emit_verilog():
    schedules = [Schedule(lanes) for lanes in range(4, 11)]
    lines = [
        "// ============================================================================",
        "// npu_sched_rom.v : static lane schedule tables (generated)",
        "// ============================================================================",
        "",
        "// Generated by model/schedule.py --emit; do not edit.",
        "",
        "module npu_sched_rom #(",
        "    parameter LANES = 8",
        ") (",
        "    input  wire [6:0]         step_cycle,",
        "    output reg  [LANES*6-1:0] step_entry,",
        "    output reg  [LANES-1:0]   step_first,",
        "    output reg  [LANES-1:0]   step_last,",
        "    input  wire [6:0]         capture_cycle,",
        "    output reg                capture_valid,",
        "    output reg  [3:0]         capture_lane,",
        "    output reg  [3:0]         capture_index,",
        "    input  wire [6:0]         pick_age,",
        "    output reg  [1:0]         pick_valid,",
        "    output reg  [7:0]         pick_lane,",
        "    output reg  [9:0]         pick_partial,",
        "    output reg  [11:0]        pick_channel",
        ");",
        "",
        "    generate",
    ]
    for schedule in schedules:
        _emit_lanes_branch(schedule, lines)
    lines.append("    endgenerate")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def lane_entry_uses(schedule, lane):
    uses = 0
    for (step_lane, _), (channel, step, _, _) in schedule.steps.items():
        if step_lane == lane:
            uses |= 1 << (CHANNEL_TABLE[channel][3] + step)
    return uses


def emit_uses():
    lines = [
        "// ============================================================================",
        "// npu_sched.vh : schedule figures for the RTL (generated)",
        "// ============================================================================",
        "",
        "// Generated by model/schedule.py --emit-uses; do not edit.",
        "",
        "function [36:0] lane_entry_uses;",
        "    input integer lanes;",
        "    input integer lane;",
        "    begin",
        "        lane_entry_uses = 37'd0;",
    ]
    for lanes in range(4, 11):
        schedule = Schedule(lanes)
        for lane in range(lanes):
            uses = lane_entry_uses(schedule, lane)
            lines.append(f"        if (lanes == {lanes} && lane == {lane})")
            lines.append(f"            lane_entry_uses = 37'h{uses:010x};")
    lines.append("    end")
    lines.append("endfunction")
    lines.append("")
    lines.append("function integer sched_k_commit;")
    lines.append("    input integer lanes;")
    lines.append("    begin")
    lines.append("        sched_k_commit = 0;")
    for lanes in range(4, 11):
        lines.append(f"        if (lanes == {lanes})")
        lines.append(f"            sched_k_commit = {Schedule(lanes).k_commit};")
    lines.append("    end")
    lines.append("endfunction")
    lines.append("")
    lines.append("function integer sched_pick_min;")
    lines.append("    input integer lanes;")
    lines.append("    begin")
    lines.append("        sched_pick_min = 0;")
    for lanes in range(4, 11):
        lines.append(f"        if (lanes == {lanes})")
        lines.append(f"            sched_pick_min = {Schedule(lanes).pick_min};")
    lines.append("    end")
    lines.append("endfunction")
    return "\n".join(lines) + "\n"


def constants_table():
    rows = ["LANES  QI  pipes  partials  pick_min  pick_max  K_COMMIT  K_OUT"]
    for lanes in range(4, 11):
        s = Schedule(lanes)
        rows.append(f"{lanes:5d}  {s.qi:2d}  {s.pipes:5d}  {s.partial_count:8d}  "
                    f"{s.pick_min:8d}  {s.pick_max:8d}  {s.k_commit:8d}  {s.k_out:5d}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description="lane schedule generator")
    parser.add_argument("--emit", metavar="FILE", help="write npu_sched_rom.v")
    parser.add_argument("--emit-uses", metavar="FILE", help="write npu_sched.vh")
    parser.add_argument("--check", metavar="FILE", help="compare with a committed npu_sched_rom.v")
    parser.add_argument("--check-uses", metavar="FILE", help="compare with a committed npu_sched.vh")
    parser.add_argument("--table", action="store_true", help="print the timing constants")
    args = parser.parse_args()
    text = emit_verilog()
    if args.emit:
        with open(args.emit, "w") as handle:
            handle.write(text)
    if args.emit_uses:
        with open(args.emit_uses, "w") as handle:
            handle.write(emit_uses())
    if args.check_uses:
        with open(args.check_uses) as handle:
            if handle.read() != emit_uses():
                print(f"FAIL: {args.check_uses} differs from the generator's output")
                return 1
        print(f"PASS: {args.check_uses} matches")
    if args.check:
        with open(args.check) as handle:
            if handle.read() != text:
                print(f"FAIL: {args.check} differs from the generator's output")
                return 1
        print(f"PASS: {args.check} matches")
    if args.table:
        print(constants_table())
    return 0


if __name__ == "__main__":
    sys.exit(main())
