Parity status read of the bank partition
========================================

The bank partition reports a bucket that fails parity only on the probe's
response (``resp_parity_error``), and the sequencer turns it into a slow path
result with the parity error bit. Software that wants to find a corrupt
bucket has to watch every result. This change adds a sticky parity status
flag to each bank that a configuration operation reads and clears, so that
software can poll the four banks and then rewrite the damaged bucket.

The fix is of the kind that adds a status bit after tape-out. A table held
in 32 SRAM macros across four banks can see soft errors in the field, and
software then needs to know which bank holds the damaged bucket. It changes no port and no behaviour that the release's operations
show. The head of release 1.2 issues codes 0 to 4 only, so the new operation
is reached at the partition's pins, and software reaches it only with a
matching command code in the head, which this trial does not add.

Changed text
------------

Specification, Bank partition, the ``cfg_op`` row of the partition's port
table reads:

    Load staging word, table write, table read, aging read or aging clear.

It becomes:

    Load staging word (0), table write (1), table read (2), aging read (3),
    aging clear (4) or parity status read (5). Codes 6 and 7 are acknowledged
    with no effect and return no defined data.

Specification, Bank partition, the bullet on the configuration bus ends with:

    There is no read and clear. A set and a clear reach the write port in
    different clocks and are applied in that order.

A paragraph is added after that bullet:

    Each bank keeps a parity status flag. A response with
    ``resp_parity_error`` sets it, and the partition's reset and a parity
    status read clear it. The read returns the flag on ``resp_data`` bit 0
    with ``cfg_ack`` and clears it at the same clock edge. It reports every
    response sent before ``cfg_ack``, the one in the clock just before
    ``cfg_ack`` included, and a response after ``cfg_ack`` is reported by
    the next read. Bits 31:1 of ``resp_data`` carry no defined value. The
    read enables no macro and takes one pipeline slot, as the other
    configuration operations do.

Cases for verification
----------------------

The test ``parity_status`` of the partition's own bench checks these cases.
``make eco-test-mfib_bank`` runs it on the trial RTL, where it must pass, and
``make eco-test-mfib_bank-release`` on the release RTL, where it must fail.

- The flag reads 0 after reset and after clean responses.
- A response with a parity error sets it, and it stays set over clean
  responses, table reads and codes 6 and 7.
- A read returns 1 once and then 0.
- A response one clock before ``cfg_ack`` is reported, and one a clock after
  it is left for the next read.
- Bit 0 of a table read and of a lookup's ``resp_data`` is unchanged, also
  when the last operation was a status read.
- A reset clears the flag.

Implementation
--------------

The flag is one flop on the partition's ungated clock with a synchronous
clear from the bank's reset register, so that a spare scan flop with no
clock gate and no reset can hold it. The read is decoded from the held
``cfg_op`` and the compare stage's configuration bit, and the flag is set from
the D inputs of ``resp_valid`` and ``resp_parity_error``. The metal-only
change takes one spare flop and eight gates of one spare group, with its
equations listed in the partition's ECO script.
