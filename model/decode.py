from .h264 import H264Decoder
from .mpeg2 import Mpeg2Decoder
from .outputs import Output


def detect_format(units):
    if units and units[0][:3] == b"\x00\x00\x01":
        return "mpeg2"
    return "h264"


def decode_units(units, stream_format=None):
    output = Output()
    if stream_format is None:
        stream_format = detect_format(units)
    if stream_format == "raw":
        # field-rate streams carry no syntax, and each unit only ends
        for unit in units:
            output.unit_end(0, unit, 0)
        return output
    decoder = H264Decoder(output) if stream_format == "h264" else Mpeg2Decoder(output)
    for unit in units:
        decoder.decode_unit(unit)
    return output
