"""Names the nets of a DEF whose Metal1, Metal2, Via1 or Via2 shapes fall on any of the given boxes.

    python3 scripts/eco_wires_over.py DESIGN.def BOXES OUTPUT

BOXES holds one box a line (x0 y0 x1 y1 in database units). OUTPUT gets one net name a line.
"""
import re
import sys

LAYERS = {"Metal1", "Metal2"}
# Half the width of a wire and half the size of a via's landing, in database units, as the kit's
# technology LEF gives them for Metal1 and Metal2 (0.16 and 0.2 um wires, 0.19 um cuts enclosed)
HALF_WIDTH = {"Metal1": 80, "Metal2": 100}
VIA_HALF = 200


def main():
    def_file, boxes_file, output_file = sys.argv[1:4]
    with open(boxes_file) as handle:
        boxes = [tuple(int(value) for value in line.split()) for line in handle if line.strip()]
    if not boxes:
        sys.exit("eco_wires_over: no boxes")
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)

    def hits(x0, y0, x1, y1):
        if x1 < left or x0 > right or y1 < bottom or y0 > top:
            return False
        return any(x1 >= bx0 and x0 <= bx1 and y1 >= by0 and y0 <= by1 for bx0, by0, bx1, by1 in boxes)

    with open(def_file) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("eco_wires_over: no NETS section in " + def_file)

    found = []
    for net in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = net.split(None, 1)[0]
        # Each path: a layer, then points and vias; "*" repeats a coordinate.
        for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", net)[1:]:
            tokens = path.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            vias = []
            patches = []
            position = 1
            x = y = None
            while position < len(tokens):
                token = tokens[position]
                if token == "RECT":
                    # A patch, as offsets from the last point
                    close = tokens.index(")", position + 1)
                    dx0, dy0, dx1, dy1 = (int(value) for value in tokens[position + 2:close])
                    if layer in LAYERS and x is not None:
                        patches.append((x + dx0, y + dy0, x + dx1, y + dy1))
                    position = close + 1
                elif token == "(":
                    values = tokens[position + 1:tokens.index(")", position)]
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    position = tokens.index(")", position) + 1
                elif token.startswith("Via1") or token.startswith("Via2"):
                    if x is not None:
                        vias.append((x, y))
                    position += 1
                else:
                    position += 1
            hit = False
            if layer in LAYERS:
                half = HALF_WIDTH[layer]
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    if hits(min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half):
                        hit = True
                        break
                if len(points) == 1 and hits(points[0][0] - half, points[0][1] - half,
                                             points[0][0] + half, points[0][1] + half):
                    hit = True
            if any(hits(*patch) for patch in patches):
                hit = True
            for vx, vy in vias:
                if hits(vx - VIA_HALF, vy - VIA_HALF, vx + VIA_HALF, vy + VIA_HALF):
                    hit = True
            if hit:
                found.append(name)
                break

    with open(output_file, "w") as handle:
        handle.write("\n".join(found) + ("\n" if found else ""))
    print(f"eco_wires_over: {len(found)} nets over {len(boxes)} boxes")


if __name__ == "__main__":
    main()
