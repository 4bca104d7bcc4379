import re
import sys

import numpy

# Direction, pitch (um) and share of tracks left by the global-route adjustment.
LAYERS = {
    "M2": ("horizontal", 0.039),
    "M3": ("vertical", 0.036),
    "M4": ("horizontal", 0.048),
    "M5": ("vertical", 0.048),
    "M6": ("horizontal", 0.064),
}
TRACKS_LEFT = 0.75
SCALE = 4
SRAM_SIZE = (16.72, 42.0)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x = re.search(r"GCELLGRID X 0 DO (\d+) STEP (\d+)", text)
    y = re.search(r"GCELLGRID Y 0 DO (\d+) STEP (\d+)", text)
    macros = re.findall(r"- \S+ fakeram\S* \+ \w+ \( (\d+) (\d+) \) (\w+)", text)
    return units, int(x.group(1)), int(y.group(1)), int(x.group(2)), macros


# A guide over more than one gcell along its layer's direction takes one track in each of them.
# Shorter guides are pin access and vias.
def read_guides(path, columns, rows, step):
    demand = {layer: numpy.zeros((rows, columns)) for layer in LAYERS}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5 or fields[4] not in LAYERS:
            continue
        x1, y1, x2, y2 = (int(value) // step for value in fields[:4])
        direction = LAYERS[fields[4]][0]
        span = x2 - x1 if direction == "horizontal" else y2 - y1
        if span > 1:
            demand[fields[4]][y1:y2, x1:x2] += 1
    return demand


def main():
    def_path, guide_path, image_path = sys.argv[1:4]
    units, columns, rows, step, macros = read_def(def_path)
    demand = read_guides(guide_path, columns, rows, step)
    gcell = step / units
    usage = numpy.zeros((rows, columns))
    for layer, (direction, pitch) in LAYERS.items():
        tracks = gcell / pitch * TRACKS_LEFT
        usage = numpy.maximum(usage, demand[layer] / tracks)

    # Each gcell shows its fullest layer, blue through green to red from empty to full. The
    # guides cover whole gcells, so this overstates demand where the router keeps to part of one.
    level = numpy.clip(usage, 0, 1)
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[..., 0] = (255 * numpy.clip(2 * level - 1, 0, 1)).astype(numpy.uint8)
    image[..., 1] = (255 * (1 - abs(2 * level - 1))).astype(numpy.uint8)
    image[..., 2] = (255 * numpy.clip(1 - 2 * level, 0, 1)).astype(numpy.uint8)
    for x, y, orientation in macros:
        x0 = int(x) // step
        y0 = int(y) // step
        width, height = (int(size * units) // step for size in SRAM_SIZE)
        image[y0 : y0 + height, x0 : x0 + width] = (128, 128, 128)

    image = numpy.flipud(image).repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    with open(image_path, "wb") as output:
        output.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
        output.write(image.tobytes())
    row, column = numpy.unravel_index(usage.argmax(), usage.shape)
    print(f"gcells {rows * columns}, over 80% of tracks {numpy.count_nonzero(usage > 0.8)}")
    print(f"fullest {usage.max():.2f} at ({column * gcell:.1f}, {row * gcell:.1f}) um")


if __name__ == "__main__":
    main()
