# =============================================================================
# rst_tables.py : paragraphs, headings and tables of generated documents
# =============================================================================

import textwrap


def prose(text, indent=""):
    """One paragraph, wrapped, with an empty line after it."""
    return textwrap.wrap(text, 100, initial_indent=indent, subsequent_indent=" " * len(indent),
                         break_on_hyphens=False) + [""]


def heading(text, rule="="):
    return [text, rule * len(text), ""]


def table(introduction, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = prose(introduction) + [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(),
                                   rule]
    lines += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]
