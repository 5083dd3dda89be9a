import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from gen_sigmoid import sigmoid_table  # noqa: E402

OUTPUTS = 21
CLASSES = 16
ARRIVAL_LIMIT = 1 << 21
LIST_DEPTHS = (48, 64, 80, 96)

RESET_REGISTERS = {
    "levels": 5,
    "score_threshold": 0x4000,
    "iou_threshold": 0x80,
    "cls_shift": 8,
    "box_shift": 8,
    "width": [160, 80, 40, 20, 10],
    "height": [90, 45, 23, 12, 6],
    "box_scale": [128 << level for level in range(5)],
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def unpack_weights(words):
    kernel = np.zeros((9, 64, OUTPUTS), dtype=np.int64)
    for word_index in range(378):
        tap, rest = divmod(word_index, 42)
        half, output = divmod(rest, 21)
        word = words[word_index]
        for lane in range(32):
            kernel[tap, 32 * half + lane, output] = signed(word >> (8 * lane), 8)
    bias = np.array([signed(words[378 + o // 8] >> (32 * (o % 8)), 24) for o in range(OUTPUTS)],
                    dtype=np.int64)
    return kernel, bias


def convolve(pixels, kernel, bias):
    height, width, _ = pixels.shape
    padded = np.zeros((height + 2, width + 2, 64), dtype=np.int64)
    padded[1:-1, 1:-1] = pixels
    acc = np.broadcast_to(bias, (height, width, OUTPUTS)).copy()
    for tap in range(9):
        dy, dx = divmod(tap, 3)
        acc += padded[dy:dy + height, dx:dx + width] @ kernel[tap]
    assert np.all(acc >= -(1 << 25)) and np.all(acc < (1 << 25)), "accumulator exceeds 26 bits"
    return acc


class FrameParameters:
    def __init__(self, registers):
        self.levels = registers["levels"]
        self.width = list(registers["width"])
        self.height = list(registers["height"])
        self.score_threshold = registers["score_threshold"]
        self.iou_threshold = registers["iou_threshold"]
        self.cls_shift = registers["cls_shift"]
        self.box_shift = registers["box_shift"]
        self.box_scale = list(registers["box_scale"])


class Candidate:
    def __init__(self, score, arrival, cls, level, x, y, distances):
        self.score = score
        self.arrival = arrival
        self.cls = cls
        self.level = level
        self.x = x
        self.y = y
        self.distances = distances


def score_level(acc, params, level, sigmoid, candidates):
    height, width, _ = acc.shape
    for y in range(height):
        for x in range(width):
            values = [int(v) for v in acc[y, x]]
            logits = [clamp(v >> params.cls_shift, -128, 127) for v in values[:17]]
            centerness = sigmoid[logits[16] + 128]
            distances = [clamp(v >> params.box_shift, 0, 65535) for v in values[17:21]]
            for cls in range(CLASSES):
                score = sigmoid[logits[cls] + 128] * centerness
                if score >= params.score_threshold:
                    arrival = len(candidates)
                    assert arrival < ARRIVAL_LIMIT, "arrival number exceeds 21 bits"
                    candidates.append(Candidate(score, arrival, cls, level, x, y, distances))


def decode_box(candidate, params):
    stride = 8 << candidate.level
    center_x = candidate.x * stride + stride // 2
    center_y = candidate.y * stride + stride // 2
    frame_width = 8 * params.width[0]
    frame_height = 8 * params.height[0]
    scale = params.box_scale[candidate.level]
    dist = [(d * scale) >> 8 for d in candidate.distances]
    return (clamp(center_x - dist[0], 0, frame_width),
            clamp(center_y - dist[1], 0, frame_height),
            clamp(center_x + dist[2], 0, frame_width),
            clamp(center_y + dist[3], 0, frame_height))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def suppressed(box, kept, iou_threshold):
    for other in kept:
        inter_w = max(0, min(box[2], other[2]) - max(box[0], other[0]))
        inter_h = max(0, min(box[3], other[3]) - max(box[1], other[1]))
        inter = inter_w * inter_h
        union = area(box) + area(other) - inter
        if 256 * inter > iou_threshold * union:
            return True
    return False


def detection_beat(candidate, box):
    return (box[0] | box[1] << 16 | box[2] << 32 | box[3] << 48 | candidate.score << 64
            | candidate.cls << 80 | candidate.level << 84 | candidate.x << 96 | candidate.y << 104)


def trailer_beat(count, frame_number, aborted, discarded):
    return count | (frame_number & 0xFFFF) << 16 | int(aborted) << 32 | int(discarded) << 33 | 1 << 127


def rank_and_suppress(candidates, params, list_depth):
    ranked = sorted(candidates, key=lambda c: (-c.score, c.arrival))[:list_depth]
    kept = []
    detections = []
    for candidate in ranked:
        box = decode_box(candidate, params)
        if not suppressed(box, kept, params.iou_threshold):
            kept.append(box)
            detections.append(detection_beat(candidate, box))
    return detections


class Frame:
    def __init__(self, params, discarded):
        self.params = params
        self.discarded = discarded
        self.level = 0
        self.pixel = 0
        self.beat = 0
        self.pixels = [np.zeros((params.height[l], params.width[l], 64), dtype=np.int64)
                       for l in range(params.levels)]

    def expects_first(self):
        return self.pixel == 0 and self.beat == 0

    def expects_row_end(self):
        width = self.params.width[self.level]
        return self.beat == 3 and self.pixel % width == width - 1

    def store(self, data):
        width = self.params.width[self.level]
        y, x = divmod(self.pixel, width)
        for lane in range(16):
            self.pixels[self.level][y, x, 16 * self.beat + lane] = signed(data >> (8 * lane), 8)
        self.beat += 1
        if self.beat == 4:
            self.beat = 0
            self.pixel += 1
            if self.pixel == width * self.params.height[self.level]:
                self.pixel = 0
                self.level += 1
        return self.level == self.params.levels


class Dethead:
    def __init__(self, list_depth=64):
        assert list_depth in LIST_DEPTHS
        self.list_depth = list_depth
        self.sigmoid = sigmoid_table()
        assert len(self.sigmoid) == 256
        self.frame = None
        self.discarded = False
        self.frame_number = 0
        self.after_error = None

    def trailer(self, count, aborted, discarded):
        beat = trailer_beat(count, self.frame_number, aborted, discarded)
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        return (beat, 1)

    def accept(self, data, user, last, registers, weights):
        start = user & 1
        level_field = user >> 1
        if self.frame is None:
            level_start = start and level_field == 0
            # the aborted frame may take up to two more beats, so the outcome is fixed only from the
            # fourth beat after a marker error on
            if self.after_error is not None:
                if level_start and self.after_error < 3:
                    raise ValueError("level-0 start within three beats of a marker error")
                self.after_error += 1
            if not level_start:
                self.discarded = True
                return []
            self.after_error = None
            self.frame = Frame(FrameParameters(registers), self.discarded)
            self.discarded = False

        frame = self.frame
        first = frame.expects_first()
        error = bool(start) and not first
        error |= first and (not start or level_field != frame.level)
        error |= bool(last) != frame.expects_row_end()
        if error:
            self.frame = None
            self.after_error = 0
            return [self.trailer(0, True, frame.discarded)]

        if not frame.store(data):
            return []
        self.frame = None
        return self.finish(frame, weights)

    def finish(self, frame, weights):
        kernel, bias = unpack_weights(weights)
        candidates = []
        for level in range(frame.params.levels):
            acc = convolve(frame.pixels[level], kernel, bias)
            score_level(acc, frame.params, level, self.sigmoid, candidates)
        detections = rank_and_suppress(candidates, frame.params, self.list_depth)
        return [(beat, 0) for beat in detections] + [self.trailer(len(detections), False, frame.discarded)]

    def run(self, beats, registers, weights):
        """Beats are (tdata, tuser, tlast) tuples; returns (tdata, tlast) tuples."""
        output = []
        for data, user, last in beats:
            output += self.accept(data, user, last, registers, weights)
        return output
