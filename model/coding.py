# Slice coding rules

SAMPLE_MAX = 1023
FIRST_LEFT = 512
STEP_MAX = 9
STEP_SKIP = 15
RATE_HYSTERESIS = 96
RATE_RESERVE = 192
PAD_LIMIT = 48
ESCAPE_ZEROS = 5
ESCAPE_BITS = 11
SMALLEST_BUDGET = 24
SMALLEST_CODE = 3
PAD_RATE_LIMIT = 64 * (PAD_LIMIT + SMALLEST_CODE)


def med_predict(left, above, above_left):
    low = min(left, above)
    high = max(left, above)
    if above_left >= high:
        return low
    if above_left <= low:
        return high
    return left + above - above_left


def neighbours(current, previous, index):
    # Return (a, b, c) for one component of a slice line
    if previous is None:
        left = current[index - 1] if index > 0 else FIRST_LEFT
        return left, left, left
    if index == 0:
        above = previous[0]
        return above, above, above
    return current[index - 1], previous[index], previous[index - 1]


def quantize(sample, prediction, step):
    if step == STEP_SKIP:
        return 0, prediction
    residual = sample - prediction
    magnitude = (abs(residual) + ((1 << step) >> 1)) >> step
    level = magnitude if residual >= 0 else -magnitude
    recon = prediction + level * (1 << step)
    return level, min(max(recon, 0), SAMPLE_MAX)


def code_of(level):
    # Return (value, length); the value is sent MSB first in length bits
    folded = 2 * level if level >= 0 else -2 * level - 1
    if folded < 31:
        zeros = (folded + 1).bit_length() - 1
        return folded + 1, 2 * zeros + 1
    return folded, ESCAPE_ZEROS + ESCAPE_BITS


def unfold(folded):
    if folded % 2 == 0:
        return folded // 2
    return -(folded + 1) // 2


def sample_order(pixels):
    # Return the (component, index) sequence of one slice line: Y0, Cb, Y1, Cr per beat
    order = []
    for pair in range(pixels // 2):
        order.append((0, 2 * pair))
        order.append((1, pair))
        order.append((0, 2 * pair + 1))
        order.append((2, pair))
    return order


def line_rate(budget_bytes, groups):
    # R that puts the line RATE_RESERVE bits below the budget at the last group
    return max(64 * (8 * budget_bytes - RATE_RESERVE) // groups, 0)


def line_floor(rate):
    # Lowest error a slice with no skipped group can reach when pads can follow the line
    return -(RATE_HYSTERESIS - SMALLEST_CODE + (rate + 63) // 64)


class RateControl:
    def __init__(self, budget_bytes, rate, qmin, qmax, qinit):
        if budget_bytes < SMALLEST_BUDGET:
            raise ValueError(f"budget {budget_bytes} bytes is below the smallest legal budget")
        for step in (qmin, qmax, qinit):
            if not 0 <= step <= STEP_MAX:
                raise ValueError(f"step {step} is outside 0..{STEP_MAX}")
        if qmin > qmax:
            raise ValueError("qmin is above qmax")
        self.limit = 8 * budget_bytes
        self.rate = rate
        self.qmin = qmin
        self.qmax = qmax
        self.state = qinit
        self.count = 0
        self.steps = [qinit] * 4
        self.pads = [0] * 4
        self.lowest_error = 0
        self.highest_error = 0

    def decision(self, group):
        return self.steps[group], self.pads[group]

    def report(self, group, size):
        assert len(self.steps) == group + 4, "group sizes must be reported in order"

        # Update the running count against the target
        self.count += size
        target = (group + 1) * self.rate // 64
        pending = sum(self.pads[group + 1:group + 4])
        error = self.count + pending - target
        self.lowest_error = min(self.lowest_error, error)
        self.highest_error = max(self.highest_error, error)

        # Move the step state
        if error > RATE_HYSTERESIS:
            self.state = min(self.state + 1, self.qmax)
        elif error < -RATE_HYSTERESIS:
            self.state = max(self.state - 1, self.qmin)

        # Choose pad and step of group + 4
        pad = min(-RATE_HYSTERESIS - error, PAD_LIMIT) if error < -RATE_HYSTERESIS else 0
        if self.count + pending + RATE_RESERVE + pad > self.limit:
            pad = 0
        fits = self.count + pending + RATE_RESERVE <= self.limit
        self.steps.append(self.state if fits else STEP_SKIP)
        self.pads.append(pad)


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, length):
        self.value = (self.value << length) | value
        self.length += length

    def to_bytes(self, total_bytes):
        spare = 8 * total_bytes - self.length
        if spare < 0:
            raise ValueError(f"{self.length} bits overrun a budget of {total_bytes} bytes")
        return (self.value << spare).to_bytes(total_bytes, "big")


def encode_slice(lines, budget_bytes, rate, qmin, qmax, qinit):
    """Code one slice.

    lines holds one (y, cb, cr) tuple of sample lists per slice line. Only the last line of a
    frame cut in the middle of a line can end inside a group. Returns the slice bytes (exactly
    budget_bytes), the reconstructed lines and the step of every group.
    """
    rate_control = RateControl(budget_bytes, rate, qmin, qmax, qinit)
    writer = BitWriter()
    recon_lines = []
    group_steps = []
    group = 0
    group_bits = 0
    position = 0
    step = pad = 0
    previous = None

    for line in lines:
        pixels = len(line[0])
        current = ([0] * pixels, [0] * (pixels // 2), [0] * (pixels // 2))

        for component, index in sample_order(pixels):
            # Open a group
            if position == 0:
                step, pad = rate_control.decision(group)
                group_steps.append(step)
                writer.put(0, pad)
                group_bits = pad

            # Predict and quantize
            above = previous[component] if previous is not None else None
            prediction = med_predict(*neighbours(current[component], above, index))
            level, recon = quantize(line[component][index], prediction, step)
            current[component][index] = recon

            # Emit the code
            if step != STEP_SKIP:
                value, length = code_of(level)
                writer.put(value, length)
                group_bits += length

            # Close the group and report its size
            position += 1
            if position == 3:
                rate_control.report(group, group_bits)
                group += 1
                position = 0

        recon_lines.append(current)
        previous = current

    return writer.to_bytes(budget_bytes), recon_lines, group_steps
