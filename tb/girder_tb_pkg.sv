`timescale 1ns/1ps

package girder_tb_pkg;

  import wmbus_model_pkg::*;

  typedef logic [7:0] byte_q[$];

  // one block that the chip must report
  typedef struct {
    string      name;
    int         channel;
    bit         mode;
    bit         source;
    int         block;
    int         bytes;
    bit         crc_good;
    logic [7:0] data[16];
    longint     first_lo;   // range of the block's first sample index
    longint     first_hi;
    int         level_lo;
    int         level_hi;
    int         group;      // blocks of one telegram, which must share a lane
    bit         optional;
    int         hits;
  } expected_t;

  // one record as the host read it
  typedef struct {
    realtime     at;
    int          words;
    logic [31:0] word[6];
  } record_t;

  // TELEGRAMS ON AIR
  // The telegrams of the next phase on each channel, their starts in samples from the phase's first sample
  class scenario;
    tx_q_t on_air[8];

    function wmbus_tx make(input mode_e mode, input int l_field, input int seed, input real amplitude,
                           input real start, input real freq_hz = 0.0, input real rate_error = 0.0,
                           input real phase = 0.0);
      wmbus_tx tx;
      byte_q_t body;
      body = make_body(l_field, seed);
      tx = new(mode, body, amplitude, start, freq_hz, rate_error, phase);
      return tx;
    endfunction

    function void add(input int channel, input wmbus_tx tx);
      on_air[channel].push_back(tx);
    endfunction

    function wmbus_tx place(input int channel, input mode_e mode, input int l_field, input int seed,
                            input real amplitude, input real start, input real freq_hz = 0.0,
                            input real rate_error = 0.0, input real phase = 0.0);
      wmbus_tx tx;
      tx = make(mode, l_field, seed, amplitude, start, freq_hz, rate_error, phase);
      add(channel, tx);
      return tx;
    endfunction

    // Flips one bit of a data byte of a block, so that block fails its CRC on air.
    function void corrupt(input wmbus_tx tx, input int block, input int offset);
      int pos;
      pos = 0;
      for (int b = 0; b < block; b++)
        pos += block_data_bytes(tx.telegram[0], b) + 2;
      tx.telegram[pos + offset] ^= 8'h10;
      tx.chips = encode_chips(tx.mode, tx.telegram, tx.preamble_pairs);
    endfunction

    // Inverts one chip of the preamble or sync, counted back from the first data chip.
    function void invert_chip(input wmbus_tx tx, input int back);
      int index;
      index = header_chip_count(tx.mode, tx.preamble_pairs) - back;
      tx.chips[index] = !tx.chips[index];
    endfunction

    function int length();
      int samples;
      samples = 0;
      for (int c = 0; c < 8; c++)
        foreach (on_air[c][k])
          if (int'(on_air[c][k].end_time()) > samples)
            samples = int'(on_air[c][k].end_time());
      return samples;
    endfunction
  endclass

endpackage
