cmake_minimum_required(VERSION 3.16)
project(rpdmodel CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS ON)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
# -O2 everywhere, and never -march=native
set(CMAKE_CXX_FLAGS_RELEASE "-O2")
set(CMAKE_CXX_FLAGS_RELWITHDEBINFO "-O2 -g")
set(CMAKE_POSITION_INDEPENDENT_CODE ON)
add_compile_options(-Wall -Wextra)

get_filename_component(RPD_ROOT "${CMAKE_CURRENT_SOURCE_DIR}/.." ABSOLUTE)

# library
file(GLOB RPD_SOURCES CONFIGURE_DEPENDS "${CMAKE_CURRENT_SOURCE_DIR}/src/*.cpp")
add_library(rpdmodel STATIC ${RPD_SOURCES})
target_include_directories(rpdmodel PUBLIC "${CMAKE_CURRENT_SOURCE_DIR}/include")
target_compile_definitions(rpdmodel PRIVATE RPD_ROOT="${RPD_ROOT}")

# tools
file(GLOB RPD_TOOLS CONFIGURE_DEPENDS "${CMAKE_CURRENT_SOURCE_DIR}/tools/*.cpp")
foreach(source ${RPD_TOOLS})
  get_filename_component(name "${source}" NAME_WE)
  add_executable(${name} "${source}")
  target_link_libraries(${name} PRIVATE rpdmodel)
  target_compile_definitions(${name} PRIVATE RPD_ROOT="${RPD_ROOT}")
endforeach()

# closed loop with the firmware's lock-test constants, as in the top-level scaled run
file(STRINGS "${RPD_ROOT}/firmware/lock_test.defs" LOCK_TEST_DEFINES)
add_library(rpdmodel_scaled STATIC ${RPD_SOURCES})
target_include_directories(rpdmodel_scaled PUBLIC "${CMAKE_CURRENT_SOURCE_DIR}/include")
target_compile_definitions(rpdmodel_scaled PRIVATE RPD_ROOT="${RPD_ROOT}")
target_compile_options(rpdmodel_scaled PRIVATE ${LOCK_TEST_DEFINES})
add_executable(loop_scaled "${CMAKE_CURRENT_SOURCE_DIR}/tools/loop.cpp")
target_link_libraries(loop_scaled PRIVATE rpdmodel_scaled)

# unit tests
enable_testing()
file(GLOB RPD_TESTS CONFIGURE_DEPENDS "${CMAKE_CURRENT_SOURCE_DIR}/tests/*.cpp")
foreach(source ${RPD_TESTS})
  get_filename_component(name "${source}" NAME_WE)
  add_executable(${name} "${source}")
  target_link_libraries(${name} PRIVATE rpdmodel)
  target_compile_definitions(${name} PRIVATE RPD_ROOT="${RPD_ROOT}")
  add_test(NAME ${name} COMMAND ${name})
  set_tests_properties(${name} PROPERTIES TIMEOUT 120)
endforeach()

add_test(NAME loop_ptp_lock_scaled COMMAND loop_scaled --ptp-lock-scaled)
set_tests_properties(loop_ptp_lock_scaled PROPERTIES TIMEOUT 120)

# short accuracy run
if(TARGET accuracy)
  add_test(NAME accuracy_short COMMAND accuracy)
  set_tests_properties(accuracy_short PROPERTIES TIMEOUT 300)
endif()
