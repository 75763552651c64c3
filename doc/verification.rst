Oneida-SCL verification
=======================

The reference model (``model/oneida_scl_model.py``) computes, from an input stream alone, the
image that each input frame produces. ``model/generate_cases.py`` writes each test's stimulus and
expected images into ``tests/cases/``. The testbench (``tb/oneida_scl_tb.sv``) drives the stimulus,
decides from what it sees at the ports which line each strobe must send (the frame and line rules
of the interface document), and compares every pixel, ``m_axis_tuser``, ``m_axis_tlast`` and
``err_*`` pulse.

Case files
----------

Each test ``NAME`` has two text files. Numbers are hexadecimal unless stated. Lines starting with
``#`` are comments.

``NAME.stim`` holds the stimulus, read in order into two queues, one for the DMA and one for the
timing generator. Cycles are decimal and count from the first rising edge of ``vclk`` after
``vrst_n`` first rises.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``B tuser tlast tdata``
     - a beat (``tuser`` 0 to 3, ``tlast`` 0 or 1, ``tdata`` eight digits)
   * - ``I count``
     - hold ``s_axis_tvalid`` low for ``count`` cycles (decimal) before the next beat
   * - ``A cycle``
     - present the next beat no earlier than ``cycle``
   * - ``S cycle``
     - a strobe: ``vtg_line_start`` high for one cycle at ``cycle``
   * - ``T first period count``
     - ``count`` strobes, the first at ``first``, one every ``period`` cycles (all decimal)
   * - ``R cycle length``
     - a reset in the DMA queue: once every earlier beat has been accepted, ``vrst_n`` is low for
       ``length`` cycles from ``cycle`` (decimal), and the next beat is presented in the first
       cycle after ``vrst_n`` rises
   * - ``V seed percent``
     - random DMA stalls: before each beat ``s_axis_tvalid`` is low for a cycle with the given
       probability (decimal)
   * - ``E cycle``
     - end of the run (decimal); every expected line must have been sent by then

``NAME.expect`` lists the input frames in stream order, each with the settings that the testbench
needs and its image.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``F index discarded width height src_height origin_y frac_y step_y r_lo r_hi``
     - an input frame (all decimal); ``discarded`` is 1 for a frame that closed with no stored
       row
   * - ``P pixel ...``
     - the image, row by row, each pixel four digits (chroma in the high byte), up to 16 on a line
   * - ``N input count``
     - the number of ``err_input`` pulses of the whole run (decimal)
