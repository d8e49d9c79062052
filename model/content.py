# ============================================================================
# content.py  Synthetic progressive scenes and their fields
# ============================================================================

import numpy as np

from mcdi_model import Field

WORLD_SIZE = 256


def smooth(values, radius):
    """Box filter with wrap-around, applied twice."""
    for _ in range(2):
        total = np.zeros_like(values, dtype=np.float64)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                total += np.roll(np.roll(values, dy, axis=0), dx, axis=1)
        values = total / (2 * radius + 1) ** 2
    return values


def texture(rng, amplitude, radius, base=512, tilt=(0, 0)):
    """Gradient plus smoothed noise on a wrapping world of WORLD_SIZE squared."""
    rows, columns = np.mgrid[0:WORLD_SIZE, 0:WORLD_SIZE]
    noise = rng.normal(0.0, 1.0, size=(WORLD_SIZE, WORLD_SIZE))
    detail = smooth(noise, radius)
    detail *= amplitude / max(detail.std(), 1e-9)
    ramp = tilt[0] * np.sin(2 * np.pi * rows / WORLD_SIZE) + tilt[1] * np.cos(2 * np.pi * columns / WORLD_SIZE)
    return np.clip(np.rint(base + ramp + detail), 4, 1019).astype(np.int64)


def world(rng, amplitude, radius, tilt=(150, 200)):
    """Luma and chroma worlds of one layer."""
    return (texture(rng, amplitude, radius, 512, tilt),
            texture(rng, amplitude / 3, radius + 1, 512, (40, -30)),
            texture(rng, amplitude / 3, radius + 1, 480, (-30, 50)))


class Layer:
    """Textured content moving at (vx, vy) pixels and frame rows per field period.

    The region (top, left, height, width, in frame rows and columns) is fixed
    on the screen unless moving is set, in which case it travels with the
    content.
    """

    def __init__(self, planes, velocity, region=None, moving=False, origin=(0, 0)):
        self.planes = planes
        self.velocity = velocity
        self.region = region
        self.moving = moving
        self.origin = origin

    def offset(self, time):
        return (int(np.floor(self.velocity[0] * time)), int(np.floor(self.velocity[1] * time)))

    def mask(self, time, height, width):
        if self.region is None:
            return np.ones((height, width), dtype=bool)
        top, left, region_height, region_width = self.region
        if self.moving:
            dx, dy = self.offset(time)
            top, left = top + dy, left + dx
        rows = np.arange(height)[:, None]
        columns = np.arange(width)[None, :]
        return ((rows >= top) & (rows < top + region_height)
                & (columns >= left) & (columns < left + region_width))

    def sample(self, time, height, width):
        dx, dy = self.offset(time)
        rows = (np.arange(height)[:, None] - dy + self.origin[0]) % WORLD_SIZE
        columns = (np.arange(width)[None, :] - dx + self.origin[1]) % WORLD_SIZE
        luma = self.planes[0][rows, columns]
        pair_columns = columns[:, 0::2]
        cb = self.planes[1][rows, pair_columns]
        cr = self.planes[2][rows, pair_columns]
        return luma, cb, cr


class Scene:
    """Layers painted in order over frames of height x width."""

    def __init__(self, height, width, layers):
        self.height = height
        self.width = width
        self.layers = layers

    def frame(self, time):
        luma = np.zeros((self.height, self.width), dtype=np.int64)
        cb = np.zeros((self.height, self.width // 2), dtype=np.int64)
        cr = np.zeros((self.height, self.width // 2), dtype=np.int64)
        for layer in self.layers:
            mask = layer.mask(time, self.height, self.width)
            pair_mask = mask[:, 0::2]
            layer_luma, layer_cb, layer_cr = layer.sample(time, self.height, self.width)
            luma[mask] = layer_luma[mask]
            cb[pair_mask] = layer_cb[pair_mask]
            cr[pair_mask] = layer_cr[pair_mask]
        return luma, cb, cr


def field_of(frame, parity):
    luma, cb, cr = frame
    return Field(luma[parity::2], cb[parity::2], cr[parity::2], parity)


def video_fields(scene, first, last, parity_of_zero=0):
    """Fields first to last of a video source, one frame time per field."""
    return {n: field_of(scene.frame(n), (parity_of_zero + n) % 2) for n in range(first, last + 1)}


def pulldown_frames(pattern, count, offset=0):
    """Film frame of each field for a repeating pulldown pattern (3:2 is (3, 2))."""
    frames = []
    frame = 0
    while len(frames) < count + offset:
        for repeat in pattern:
            frames += [frame] * repeat
            frame += 1
    return frames[offset:offset + count]
