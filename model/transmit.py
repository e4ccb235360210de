# Packet headers and send schedule

NS_PER_SECOND = 1_000_000_000
HEADER_BYTES = 54
RTP_CLOCK_HZ = 90_000


def ones_complement_sum(data):
    total = 0
    for offset in range(0, len(data), 2):
        total += data[offset] << 8 | data[offset + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def build_frame(template, payload, sequence, timestamp, marker):
    """Ethernet frame as sent: bytes 0..53 of the template image with the fields
    replaced, then the payload with its first two bytes set to sequence[31:16]."""
    header = bytearray(template[:HEADER_BYTES])

    # Fill lengths
    header[16:18] = (40 + len(payload)).to_bytes(2, "big")
    header[38:40] = (20 + len(payload)).to_bytes(2, "big")
    header[40:42] = bytes(2)

    # Fill RTP fields
    header[43] = (header[43] & 0x7F) | (0x80 if marker else 0)
    header[44:46] = (sequence & 0xFFFF).to_bytes(2, "big")
    header[46:50] = (timestamp & 0xFFFF_FFFF).to_bytes(4, "big")

    # Compute the IPv4 checksum with its own field taken as zero
    header[24:26] = bytes(2)
    header[24:26] = (~ones_complement_sum(header[14:34]) & 0xFFFF).to_bytes(2, "big")

    body = ((sequence >> 16) & 0xFFFF).to_bytes(2, "big") + bytes(payload[2:])
    return bytes(header) + body


def frame_time(settings, number):
    """(seconds, nanoseconds) of frame time F(number); the fraction below 1 ns is dropped."""
    period = settings.frame_ns * 65536 + settings.frame_frac
    total = (settings.start_ns << 16) + number * period
    nanoseconds = total >> 16
    return settings.start_sec + nanoseconds // NS_PER_SECOND, nanoseconds % NS_PER_SECOND


def due_time(settings, number, packet):
    seconds, nanoseconds = frame_time(settings, number)
    nanoseconds += settings.tro + (packet * settings.trs >> 8)
    return seconds + nanoseconds // NS_PER_SECOND, nanoseconds % NS_PER_SECOND


def rtp_timestamp(settings, number):
    seconds, nanoseconds = frame_time(settings, number)
    return (seconds * RTP_CLOCK_HZ + nanoseconds * 9 // 100_000) & 0xFFFF_FFFF


def schedule(frames, packets):
    """Give every packet (sequence, frame number n, packet index j, due, timestamp),
    taking the canonical order as the send order."""
    epoch_of = {frame.number: (frame.epoch, frame.settings) for frame in frames}
    result = []
    sequence = 0
    epoch = None
    shaper_frame = -1
    last_frame = None
    index = 0

    for packet in packets:
        frame_epoch, settings = epoch_of[packet.frame]

        # Count frames from the last mode write
        if packet.frame != last_frame:
            shaper_frame = 0 if frame_epoch != epoch else shaper_frame + 1
            epoch = frame_epoch
            last_frame = packet.frame
            index = 0

        due = due_time(settings, shaper_frame, index)
        stamp = rtp_timestamp(settings, shaper_frame)
        result.append((sequence, shaper_frame, index, due, stamp))
        sequence = (sequence + 1) & 0xFFFF_FFFF
        index += 1
    return result
