#!/usr/bin/env python3
"""IR drop maps of a cluster instance, drawn with KLayout."""

import pathlib

import klayout.db as kdb
import klayout.lay as klay
import numpy

BIN_UM = 2.0
LEVELS = 32
GAP_UM = 24.0
# blue through yellow to red, as shares of the limit
STOPS = [(0.0, (49, 54, 149)), (0.3, (116, 173, 209)), (0.55, (254, 224, 144)), (0.8, (244, 109, 67)),
         (1.0, (165, 0, 38))]


def color(share):
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            red, green, blue = (int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
            return (red << 16) | (green << 8) | blue
    red, green, blue = STOPS[-1][1]
    return (red << 16) | (green << 8) | blue


def draw(result, instance, limit_pct, picture, volts=0.63, factor=1.0, frame="cluster", bin_um=BIN_UM):
    """Worst drop in each square of the level, VDD left and VSS right, at factor times peak, scaled to the limit."""
    limit_mv = limit_pct / 100 * volts * 1e3
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    levels = [layout.layer(level, 0) for level in range(LEVELS)]
    text = layout.layer(100, 0)
    mark = layout.layer(101, 0)

    # place the nets side by side
    every = numpy.concatenate([result["nets"][net]["points"] for net in ("VDD", "VSS")])
    x_low, y_low = every[:, 0].min(), every[:, 1].min()
    width = every[:, 0].max() - x_low
    height = every[:, 1].max() - y_low
    for offset, net in ((0.0, "VDD"), (width + GAP_UM, "VSS")):
        points = result["nets"][net]["points"]
        columns = int(width // bin_um) + 1
        rows = int(height // bin_um) + 1
        worst = numpy.full((rows, columns), -1.0)
        column = ((points[:, 0] - x_low) // bin_um).astype(int)
        row = ((points[:, 1] - y_low) // bin_um).astype(int)
        numpy.maximum.at(worst, (row, column), factor * points[:, 2] * 1e3)
        for (j, i), drop in numpy.ndenumerate(worst):
            if drop < 0:
                continue
            level = min(int(drop / limit_mv * LEVELS), LEVELS - 1)
            top.shapes(levels[level]).insert(kdb.DBox(offset + i * bin_um, j * bin_um,
                                                      offset + (i + 1) * bin_um, (j + 1) * bin_um))
        # ring the worst point
        worst_x, worst_y, _ = points[points[:, 2].argmax()]
        center_x, center_y = offset + worst_x - x_low, worst_y - y_low
        ring = kdb.DPolygon(kdb.DBox(center_x - 6, center_y - 6, center_x + 6, center_y + 6))
        ring.insert_hole(kdb.DBox(center_x - 5, center_y - 5, center_x + 5, center_y + 5))
        top.shapes(mark).insert(ring)
        figure = result["nets"][net]
        top.shapes(text).insert(kdb.DText(
            f"{net}  {factor * figure['share']:.3f}%  {factor * figure['mv']:.2f} mV at ({worst_x:.1f}, {worst_y:.1f})",
            kdb.DTrans(offset, height + 14)))

    # add the title and a scale of the limit
    top.shapes(text).insert(kdb.DText(
        f"{instance}: static IR drop at {factor:g} x peak power, SS, {factor * result['power_mw']:.1f} mW;"
        f" share {limit_pct}% ({limit_mv:.2f} mV); {frame} coordinates in um",
        kdb.DTrans(0, height + 34)))
    scale_width = 2 * width + GAP_UM
    for level in range(LEVELS):
        step = scale_width / LEVELS
        top.shapes(levels[level]).insert(kdb.DBox(level * step, -26, (level + 1) * step, -16))
    for share in (0.0, 0.25, 0.5, 0.75, 1.0):
        top.shapes(text).insert(kdb.DText(f"{share * limit_mv:.2f} mV", kdb.DTrans(share * scale_width - 10, -40)))

    # render
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "7")
    view.show_layout(layout, False)
    view.max_hier()
    for level in range(LEVELS):
        node = klay.LayerPropertiesNode()
        node.source = f"{level}/0@1"
        node.fill_color = node.frame_color = color((level + 0.5) / LEVELS)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = klay.LayerPropertiesNode()
    node.source = "100/0@1"
    node.fill_color = node.frame_color = 0x000000
    view.insert_layer(view.end_layers(), node)
    node = klay.LayerPropertiesNode()
    node.source = "101/0@1"
    node.fill_color = node.frame_color = 0x000000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    view.zoom_box(kdb.DBox(-20, -60, scale_width + 20, height + 50))
    pathlib.Path(picture).parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(picture), 1400, int(1400 * (height + 110) / (scale_width + 40)))
